# ============================================================================
# fpga.mk : synthesis, pin plan and place and route of manresa_top
# ============================================================================

PYTHON        ?= /usr/bin/python3
FPGA_BUILD    := build/fpga
FPGA_TOP      := manresa_top
FPGA_NETLIST  := $(FPGA_BUILD)/$(FPGA_TOP).json
FPGA_LPF      := constraints/manresa.lpf
SEED          ?= 1
PNR_SEEDS     := $(SEED) $(filter-out $(SEED),1 2 3 4)
LANE_MEMORIES := 48

# ----------------------------------------------------------------------------
# Sources, in dependency order
# ----------------------------------------------------------------------------
PKG_FILES        := rtl/pkg/manresa_pkg.sv
CELL_ECP5_FILES  := rtl/cells/ecp5/cell_sync.sv \
                    rtl/cells/ecp5/cell_reset_sync.sv \
                    rtl/cells/ecp5/cell_ram_sdp.sv \
                    rtl/cells/ecp5/cell_pll.sv \
                    rtl/cells/ecp5/cell_lvds_group_rx.sv \
                    rtl/cells/ecp5/cell_out_reg.sv \
                    rtl/cells/ecp5/cell_in_reg.sv \
                    rtl/cells/ecp5/cell_io_bidir.sv \
                    rtl/cells/ecp5/cell_clock_out.sv
CELL_BEHAV_FILES := rtl/cells/behav/cell_sync.sv \
                    rtl/cells/behav/cell_reset_sync.sv \
                    rtl/cells/behav/cell_ram_sdp.sv \
                    rtl/cells/behav/cell_pll.sv \
                    rtl/cells/behav/cell_lvds_group_rx.sv \
                    rtl/cells/behav/cell_out_reg.sv \
                    rtl/cells/behav/cell_in_reg.sv \
                    rtl/cells/behav/cell_io_bidir.sv \
                    rtl/cells/behav/cell_clock_out.sv
COMMON_FILES     := rtl/common/gray_fifo.sv \
                    rtl/common/small_fifo.sv
LANE_FILES       := rtl/lane/lane_receiver.sv \
                    rtl/lane/elastic_buffer.sv \
                    rtl/lane/deletion_controller.sv \
                    rtl/lane/align_controller.sv \
                    rtl/lane/deskew_lane.sv \
                    rtl/lane/lane_path.sv
SDRAM_FILES      := rtl/sdram/crossing_fifo.sv \
                    rtl/sdram/event_crossing.sv \
                    rtl/sdram/record_crossing.sv \
                    rtl/sdram/ring_status.sv \
                    rtl/sdram/stream_crossing.sv \
                    rtl/sdram/sdram_controller.sv \
                    rtl/sdram/record_store.sv
CORE_FILES       := rtl/core/reset_controller.sv \
                    rtl/core/reset_tree.sv \
                    rtl/core/clock_monitor.sv \
                    rtl/core/host_bus_cdc.sv \
                    rtl/core/register_file.sv \
                    rtl/core/handshake.sv \
                    rtl/trace/trace_crc.sv rtl/trace/trace_trigger.sv rtl/trace/trace_window.sv rtl/trace/trace_packer.sv rtl/trace/trace_unit.sv \
                    rtl/core/capture_core.sv
FPGA_FILES       := rtl/fpga/bridge_adapter.sv \
                    rtl/fpga/manresa_top.sv
RTL_FILES        := $(PKG_FILES) $(CELL_ECP5_FILES) $(COMMON_FILES) $(LANE_FILES) $(SDRAM_FILES) $(CORE_FILES) $(FPGA_FILES)

# Units timed out of context on a group clock; the others run at the core target
OOC_MHZ_lane_receiver  := 200
OOC_MHZ_bridge_adapter := 133
OOC_MHZ_DEFAULT        := 67
OOC_CLOCKS_elastic_buffer := wr_clk:200 rd_clk:67
OOC_CLOCKS_lane_path      := core_clk:67 group_clk[0]:200 group_clk[1]:200 group_clk[2]:200 group_clk[3]:200
OOC_CLOCKS_record_store   := core_clk:67 sdram_clk:133 host_clk:133
OOC_UNITS := lane_receiver elastic_buffer deletion_controller align_controller deskew_lane \
             lane_path register_file bridge_adapter record_store trace_unit

.PHONY: synth pack pnr pnr-seeds pnr-summary-check floorplan-check io-registers-check io-delays io-delays-check \
        bitstream pinplan pins-check memories-check ooc-all unit-growth

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synth: $(FPGA_NETLIST)

# Stages follow the content of their inputs, not their dates, because a new
# checkout gives every file a new date while build/ may be kept.
content_stamp = $(FPGA_BUILD)/$(1)-$(shell cat $(2) 2>/dev/null | sha256sum | cut -c1-16).stamp
SYNTH_STAMP := $(call content_stamp,synth,$(RTL_FILES) scripts/synth.sh)
PNR_STAMP    = $(call content_stamp,pnr,$(FPGA_NETLIST) $(FPGA_LPF) scripts/pnr.sh scripts/floorplan.py scripts/check_floorplan.py)

$(FPGA_BUILD)/%.stamp:
	@mkdir -p $(FPGA_BUILD)
	@rm -f $(FPGA_BUILD)/$(firstword $(subst -, ,$*))-*.stamp
	@touch $@

$(FPGA_NETLIST): $(SYNTH_STAMP)
	scripts/synth.sh $(FPGA_TOP) $(FPGA_BUILD) $(RTL_FILES)

memories-check: $(FPGA_NETLIST)
	@$(PYTHON) scripts/report_memories.py $(FPGA_NETLIST) --lane-memories $(LANE_MEMORIES) \
	    > $(FPGA_BUILD)/memories.txt; status=$$?; cat $(FPGA_BUILD)/memories.txt; exit $$status
	@out=$$($(PYTHON) scripts/report_memories.py tests/cases/memories_bad_netlist.json --lane-memories 2) \
	    && { echo "memories-check: the bad netlist passed"; exit 1; }; \
	    echo "$$out" | grep -q "is DP16KD, not PDPW16KD" || { echo "$$out"; exit 1; }; \
	    echo "memories-check: tests/cases/memories_bad_netlist.json fails as expected"

# OOC_SEED picks the placer seed; each seed keeps its own folder
OOC_SEED ?= 1
ooc-%: $(RTL_FILES)
	OOC_SEED=$(OOC_SEED) OOC_CLOCKS='$(OOC_CLOCKS_$*)' scripts/ooc.sh $* \
	    $(or $(OOC_MHZ_$*),$(OOC_MHZ_DEFAULT)) $(FPGA_BUILD)/ooc/$*-seed$(OOC_SEED) $(RTL_FILES)

# Every unit out of context, side by side
ooc-all:
	$(MAKE) --no-print-directory -k -j4 $(addprefix ooc-,$(OOC_UNITS))

# Growth of each unit, synthesized alone, from release 1.0 (commit 991389e) to the
# committed HEAD. WORKTREE=1 measures the working tree instead.
BASE        ?= 991389e
NEW         ?= HEAD
GROWTH_JOBS ?= 3
unit-growth:
	$(PYTHON) scripts/unit_growth.py --base $(BASE) --jobs $(GROWTH_JOBS) --build build/growth \
	    $(if $(WORKTREE),--worktree,--new $(NEW))

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
pinplan:
	$(PYTHON) scripts/pinplan.py --output $(FPGA_LPF)

pins-check:
	@mkdir -p $(FPGA_BUILD)
	$(PYTHON) scripts/pinplan.py --output $(FPGA_BUILD)/manresa.lpf
	diff -u $(FPGA_LPF) $(FPGA_BUILD)/manresa.lpf
	$(PYTHON) scripts/check_pins.py $(FPGA_LPF)
	$(PYTHON) scripts/pin_table.py $(FPGA_LPF) $(FPGA_BUILD)/pins.rst
	diff -u doc/pins.rst $(FPGA_BUILD)/pins.rst
	$(PYTHON) scripts/check_pins.py --bad $(wildcard tests/cases/pins_bad_*.lpf)

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------
pack: $(FPGA_NETLIST) $(FPGA_LPF)
	scripts/pnr.sh --pack-only $(FPGA_NETLIST) $(FPGA_LPF) $(FPGA_BUILD)/pack

bitstream: $(FPGA_BUILD)/seed$(SEED)/$(FPGA_TOP).bit

# Every SDRAM, bridge and LVDS data pin must use its I/O registers as routed,
# and each direct bridge pin its one LUT behind flops
check_io_registers = $(PYTHON) scripts/check_io_registers.py $(1) > $(2); status=$$?; cat $(2)

pnr: $(FPGA_BUILD)/seed$(SEED)/$(FPGA_TOP).bit
	@$(call check_io_registers,$(FPGA_BUILD)/seed$(SEED)/routed.json,$(FPGA_BUILD)/seed$(SEED)/io_registers.txt); \
	$(MAKE) --no-print-directory io-delays SEED=$(SEED) || status=1; \
	exit $$status

.SECONDEXPANSION:
$(FPGA_BUILD)/seed%/$(FPGA_TOP).bit: $(FPGA_NETLIST) $$(PNR_STAMP)
	scripts/pnr.sh --seed $* $(FPGA_NETLIST) $(FPGA_LPF) $(FPGA_BUILD)/seed$*

# The hold parser must fail each bad log, each for its own reason
PNR_BAD_LOGS := violation:'2 violations' unfinished:'no finished routing' unparsed:'hold paths without'
CROSSINGS_BAD_REPORTS := tests/cases/crossings_bad_report.json tests/cases/crossings_bad_sdram_core.json \
                         tests/cases/crossings_bad_stop_flag.json

pnr-summary-check:
	@for entry in $(PNR_BAD_LOGS); do \
	    log=tests/cases/pnr_bad_hold_$${entry%%:*}.txt; reason=$${entry#*:}; \
	    out=$$($(PYTHON) scripts/pnr_summary.py --bad $$log) || { echo "$$out"; exit 1; }; \
	    echo "$$out" | grep -q "$$reason" || { echo "$$out"; echo "pnr-summary-check: $$log failed for another reason"; exit 1; }; \
	    echo "pnr-summary-check: $$log fails as expected ($$reason)"; \
	done
	@for report in $(CROSSINGS_BAD_REPORTS); do \
	    $(PYTHON) scripts/check_crossings.py --bad $$report > /dev/null || \
	        { echo "pnr-summary-check: bad crossing report $$report passed"; exit 1; }; \
	    echo "pnr-summary-check: $$report fails as expected"; \
	done

# The floorplan must refuse a netlist without the trace buffer, and its routed
# check each bad case for its own reason, an unreadable record too, while it
# passes the good case
FLOORPLAN_BAD_CASES := routed:'outside the floorplan: .*g_block\[12\].* at X13/Y46/' \
                       buffer:'off its bound site X4/Y46/EBR0: .*g_lane\[0\]' \
                       bridge:'outside the bridge region: u_bridge\.' \
                       fabric:'inside the bridge region: u_core\.'
floorplan-check:
	@mkdir -p $(FPGA_BUILD)
	@out=$$(FLOORPLAN_RECORD=$(FPGA_BUILD)/floorplan-check.json nextpnr-ecp5 --85k --package CABGA554 \
	    --speed 8 --json tests/cases/floorplan_bad_netlist.json \
	    --placer static --threads 1 --pre-place scripts/floorplan.py --no-route --quiet \
	    --log $(FPGA_BUILD)/floorplan-check.log 2>&1) \
	    && { echo "$$out"; echo "floorplan-check: tests/cases/floorplan_bad_netlist.json passed"; exit 1; }; \
	    echo "$$out" | grep -q "found 0 trace buffer blocks" || { echo "$$out"; exit 1; }; \
	    echo "floorplan-check: tests/cases/floorplan_bad_netlist.json fails as expected"
	@out=$$($(PYTHON) scripts/check_floorplan.py tests/cases/floorplan_good_routed.json \
	    tests/cases/floorplan_record.json 2>&1) || { echo "$$out"; exit 1; }; echo "$$out" | tail -1
	@for entry in $(FLOORPLAN_BAD_CASES); do \
	    routed=tests/cases/floorplan_bad_$${entry%%:*}.json; reason=$${entry#*:}; \
	    out=$$($(PYTHON) scripts/check_floorplan.py $$routed tests/cases/floorplan_record.json 2>&1) \
	        && { echo "$$out"; echo "floorplan-check: $$routed passed"; exit 1; }; \
	    echo "$$out" | grep -q "$$reason" || { echo "$$out"; echo "floorplan-check: $$routed failed for another reason"; exit 1; }; \
	    echo "floorplan-check: $$routed fails as expected"; \
	done
	@out=$$($(PYTHON) scripts/check_floorplan.py tests/cases/floorplan_good_routed.json \
	    tests/cases/floorplan_no_record.json 2>&1) \
	    && { echo "$$out"; echo "floorplan-check: a missing record passed"; exit 1; }; \
	    echo "$$out" | grep -q "cannot read floorplan record" || { echo "$$out"; exit 1; }; \
	    echo "floorplan-check: a missing record fails as expected"

# Routed delays of the pin and clock paths of one seed, from an SDF
# back-annotation of its routed netlist. The netlist is written also when the
# seed misses timing, so it is taken as it is and never made here.
io-delays:
	@test -f $(FPGA_BUILD)/seed$(SEED)/routed.json || \
	    { echo "io-delays: no routed netlist for seed $(SEED), run make pnr SEED=$(SEED)"; exit 1; }
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json $(FPGA_BUILD)/seed$(SEED)/routed.json \
	    --lpf $(FPGA_LPF) --no-pack --no-place --no-route --sdf $(FPGA_BUILD)/seed$(SEED)/routed.sdf \
	    --log $(FPGA_BUILD)/seed$(SEED)/sdf.log --quiet
	$(PYTHON) scripts/io_delays.py $(FPGA_BUILD)/seed$(SEED)/routed.json $(FPGA_BUILD)/seed$(SEED)/routed.sdf \
	    > $(FPGA_BUILD)/seed$(SEED)/io_delays.txt; status=$$?; cat $(FPGA_BUILD)/seed$(SEED)/io_delays.txt; \
	exit $$status

# The same for one seed of several run side by side
io-delays-seed%:
	@$(MAKE) --no-print-directory io-delays SEED=$*

# The budget of the direct bridge pins must pass the good case and fail each
# bad one for its own reason alone
IO_DELAYS_BAD_CASES := margin:'FAIL usb_data\[7\]: setup margin -' \
                       missing:'FAIL usb_wr_n: no SDF delay for the LUT from usb_txe_n'
# The direct-pin cases must be those that scripts/io_cases.py writes
IO_CASES := io_delays_direct.json io_delays_good.sdf io_delays_bad_margin.sdf io_delays_bad_missing.sdf \
            io_registers_bad_deep.json io_registers_bad_no_txe.json io_registers_bad_out_register.json
io-delays-check:
	@rm -rf $(FPGA_BUILD)/io_cases && mkdir -p $(FPGA_BUILD)/io_cases
	@$(PYTHON) scripts/io_cases.py $(FPGA_BUILD)/io_cases > /dev/null
	@for file in $(IO_CASES); do \
	    cmp -s tests/cases/$$file $(FPGA_BUILD)/io_cases/$$file \
	        || { echo "io-delays-check: tests/cases/$$file differs from what scripts/io_cases.py writes"; exit 1; }; \
	done; echo "io-delays-check: the $(words $(IO_CASES)) direct-pin cases are those of scripts/io_cases.py"
	@out=$$($(PYTHON) scripts/io_delays.py tests/cases/io_delays_direct.json tests/cases/io_delays_good.sdf) \
	    || { echo "$$out"; echo "io-delays-check: tests/cases/io_delays_good.sdf failed"; exit 1; }; \
	    echo "$$out" | tail -n 1
	@for entry in $(IO_DELAYS_BAD_CASES); do \
	    sdf=tests/cases/io_delays_bad_$${entry%%:*}.sdf; reason=$${entry#*:}; \
	    out=$$($(PYTHON) scripts/io_delays.py tests/cases/io_delays_direct.json $$sdf) \
	        && { echo "$$out"; echo "io-delays-check: $$sdf passed"; exit 1; }; \
	    { echo "$$out" | grep -q "$$reason" && [ $$(echo "$$out" | grep -c FAIL) -eq 1 ]; } \
	        || { echo "$$out"; echo "io-delays-check: $$sdf failed for another reason"; exit 1; }; \
	    echo "io-delays-check: $$sdf fails as expected ($$reason)"; \
	done

# The I/O register check must fail each bad netlist for its own reason and
# pass the packed design
IO_BAD_NETLISTS := input:'sdram_dq\[5\]: input register in the fabric' \
                   enable:'usb_data\[0\]: output enable register in the fabric' \
                   flag:'usb_txe_n: input register in the fabric (pad read by' \
                   merged:'sdram_dqm\[2\]: output register in the fabric' \
                   clock:'SDRAM: I/O registers on 2 clocks' \
                   no_top:'cannot read .* expected one top module' \
                   deep:'usb_wr_n: LUT input D comes from another LUT .*two LUTs deep' \
                   out_register:'usb_wr_n: output register in the I/O cell, not one LUT' \
                   no_txe:'usb_data\[5\]: usb_txe_n input register is not an input of its LUT'
io-registers-check: pack
	@for entry in $(IO_BAD_NETLISTS); do \
	    netlist=tests/cases/io_registers_bad_$${entry%%:*}.json; reason=$${entry#*:}; \
	    out=$$($(PYTHON) scripts/check_io_registers.py $$netlist) \
	        && { echo "$$out"; echo "io-registers-check: $$netlist passed"; exit 1; }; \
	    echo "$$out" | grep -q "$$reason" || { echo "$$out"; echo "io-registers-check: $$netlist failed for another reason"; exit 1; }; \
	    echo "io-registers-check: $$netlist fails as expected ($$reason)"; \
	done
	@$(call check_io_registers,$(FPGA_BUILD)/pack/packed.json,$(FPGA_BUILD)/pack/io_registers.txt); \
	exit $$status

# Each seed runs on one core. A seed that misses a clock is reported, and the summary
# passes while the committed seed and one other meet every clock. The crossings of the
# committed seed decide, those of the other seeds are reported. The direct bridge pins
# are budgeted on every seed, so every seed must leave a routed netlist whose direct
# pins meet the bridge's setup and hold.
pnr-seeds: $(FPGA_NETLIST) $(FPGA_LPF)
	$(MAKE) --no-print-directory -k -j$(words $(PNR_SEEDS)) \
	    $(foreach seed,$(PNR_SEEDS),$(FPGA_BUILD)/seed$(seed)/$(FPGA_TOP).bit) || true
	@$(PYTHON) scripts/pnr_summary.py $(foreach seed,$(PNR_SEEDS),$(FPGA_BUILD)/seed$(seed)) \
	    > $(FPGA_BUILD)/pnr_seeds.txt; status=$$?; cat $(FPGA_BUILD)/pnr_seeds.txt; \
	$(PYTHON) scripts/check_crossings.py $(FPGA_BUILD)/seed$(SEED)/report.json \
	    > $(FPGA_BUILD)/crossings.txt || status=1; cat $(FPGA_BUILD)/crossings.txt; \
	$(PYTHON) scripts/check_crossings.py --bad $(CROSSINGS_BAD_REPORTS) > /dev/null || status=1; \
	for seed in $(filter-out $(SEED),$(PNR_SEEDS)); do \
	    $(PYTHON) scripts/check_crossings.py $(FPGA_BUILD)/seed$$seed/report.json \
	        > $(FPGA_BUILD)/crossings-seed$$seed.txt; \
	    tail -n 1 $(FPGA_BUILD)/crossings-seed$$seed.txt; \
	done; \
	$(MAKE) --no-print-directory -k -j$(words $(PNR_SEEDS)) --output-sync=target \
	    $(addprefix io-delays-seed,$(PNR_SEEDS)) || status=1; \
	$(PYTHON) scripts/check_io_registers.py $(FPGA_BUILD)/seed$(SEED)/routed.json \
	    > $(FPGA_BUILD)/io_registers.txt || status=1; cat $(FPGA_BUILD)/io_registers.txt; \
	$(PYTHON) scripts/placement_png.py $(FPGA_BUILD)/seed$(SEED)/routed.json $(FPGA_BUILD)/placement.png || status=1; \
	$(PYTHON) scripts/unit_usage.py $(FPGA_BUILD)/seed$(SEED)/routed.json > $(FPGA_BUILD)/unit_usage.txt || status=1; \
	cat $(FPGA_BUILD)/unit_usage.txt; exit $$status
