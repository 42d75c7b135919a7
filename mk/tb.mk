# ============================================================================
# tb.mk : pin-level testbench in Verilator
# ============================================================================

TB_JOBS      ?= 12
TB_MISSES    := tests/cases/tb_known_misses.txt
TB_LONG      := tests/cases/tb_rates_long.json tests/cases/tb_lanes_long.json
TB_CASES     := $(filter-out $(TB_LONG),$(sort $(wildcard tests/cases/tb_*.json)))
TB_SEED_CASES := $(filter-out tests/cases/tb_rates_%.json,$(TB_CASES))
TB_RECORD_CASES := $(sort $(wildcard tests/cases/tb_trace_*.json)) tests/cases/tb_rates_short.json
TB_RECORD_SEED_CASES := $(filter tests/cases/tb_trace_%.json,$(TB_SEED_CASES))
TB_LANE_SEED_CASES := $(filter-out tests/cases/tb_trace_%.json,$(TB_SEED_CASES))

# The behavioral cells replace the ECP5 ones of the synthesis list.
ifneq ($(CELL_BEHAV_FILES),)
TB_RTL_FILES ?= $(PKG_FILES) $(CELL_BEHAV_FILES) $(COMMON_FILES) $(LANE_FILES) $(SDRAM_FILES) $(CORE_FILES) $(FPGA_FILES)
else
TB_RTL_FILES ?= rtl/pkg/manresa_pkg.sv \
                $(sort $(wildcard rtl/cells/behav/*.sv)) \
                $(sort $(wildcard rtl/common/*.sv)) \
                $(sort $(wildcard rtl/lane/*.sv)) \
                $(sort $(wildcard rtl/sdram/*.sv)) \
                $(sort $(wildcard rtl/trace/*.sv)) \
                $(sort $(wildcard rtl/core/*.sv)) \
                $(sort $(wildcard rtl/fpga/*.sv))
endif
export TB_RTL_FILES

.PHONY: tb-files tb-cases tb-record-cases tb-build tb-case tb-all tb-seeds tb-seeds-full \
        bridge-monitor-check txe-sweep arming-monitor-check tb-phase-pair sdram-model-test rates lanes-long coverage coverage-case coverage-check netlist-smoke \
        four-state four-state-check

tb-files:
	@echo $(TB_RTL_FILES)

tb-cases:
	@echo $(TB_CASES)

tb-record-cases:
	@echo $(TB_RECORD_CASES)

tb-build:
	tb/top/build_sim.sh

tb-case:
	@test -n "$(CASE)" || { echo "tb-case: give CASE=name for tests/cases/tb_name.json"; exit 2; }
	scripts/run_case.sh $(CASE)

# Every scenario runs even when an earlier one fails, so the summary is complete. The
# scenarios start longest first (scripts/order_cases.py), so that no long one is left
# running alone at the end.
tb-all: tb-build
	@test -n "$(TB_CASES)" || { echo "tb-all: no scenarios match tests/cases/tb_*.json"; exit 1; }
	@printf '%s\n' $(TB_CASES) | $(PYTHON) scripts/order_cases.py > build/tb/order.txt
	@xargs -P $(TB_JOBS) -n 1 scripts/run_case.sh -q < build/tb/order.txt | tee build/tb/summary.txt; \
	total=$(words $(TB_CASES)); \
	passed=$$(grep -c '^PASS ' build/tb/summary.txt); \
	echo "tb-all: $$passed of $$total scenarios passed"; \
	$(PYTHON) scripts/judge_summary.py build/tb/summary.txt $(TB_MISSES) $$total
	@for bad in tests/cases/tb_summary_bad*.txt; do \
	    if $(PYTHON) scripts/judge_summary.py $$bad $(TB_MISSES) > /dev/null; then \
	        echo "tb-all: judge_summary.py accepted $$bad"; exit 1; \
	    fi; \
	done
	@$(MAKE) --no-print-directory bridge-monitor-check

# The bridge model's protocol monitor must stop a run in which usb_txe_n is raised for
# fewer edges than the bridge allows. The checker is not run, so the exit code and the
# monitor's line decide.
BRIDGE_BAD_CASE := tests/cases/bridge_bad_txe_single_edge.json
BRIDGE_BAD_DIR  := build/tb/bridge_bad_txe_single_edge
bridge-monitor-check: tb-build
	@rm -rf $(BRIDGE_BAD_DIR) && mkdir -p $(BRIDGE_BAD_DIR)
	$(PYTHON) -m manresa_model.gen --scenario $(BRIDGE_BAD_CASE) --out $(BRIDGE_BAD_DIR)/case
	@sim=$$(tb/top/build_sim.sh) || exit 1; \
	$$sim $(BRIDGE_BAD_DIR)/case > $(BRIDGE_BAD_DIR)/harness.log 2>&1; status=$$?; \
	rule='^harness: bridge monitor: usb_txe_n was raised [0-9]* times for fewer than 2 edges$$'; \
	if [ $$status -ne 3 ] || ! grep -q "$$rule" $(BRIDGE_BAD_DIR)/harness.log; then \
	    tail -5 $(BRIDGE_BAD_DIR)/harness.log; \
	    echo "bridge-monitor-check: the monitor did not reject $(BRIDGE_BAD_CASE) (harness exit $$status)"; \
	    exit 1; \
	fi; \
	echo "bridge-monitor-check: $(BRIDGE_BAD_CASE) fails as expected: $$(grep "$$rule" $(BRIDGE_BAD_DIR)/harness.log)"

# The bridge adapter alone under every periodic usb_txe_n pattern of up to TXE_SWEEP_PERIOD
# edges with a low edge, single high edges included, outside CI. A pattern whose words stop
# in any run must be listed in TXE_SWEEP_MISSES, and every listed pattern of that length must
# stop, so a list of comment lines alone requires that no pattern stops. A wrong word fails
# at once, and so does a list line that names no pattern. The comparison is first seen to
# refuse a wrong list.
TXE_SWEEP_DIR    := build/txe_sweep
TXE_SWEEP_PERIOD ?= 9
TXE_SWEEP_MISSES := tests/cases/txe_sweep_misses.txt
TXE_SWEEP_BAD    := tests/cases/txe_sweep_bad_misses.txt
TXE_SWEEP_RTL    := rtl/pkg/manresa_pkg.sv rtl/cells/behav/cell_sync.sv rtl/cells/behav/cell_ram_sdp.sv \
                    rtl/common/small_fifo.sv rtl/fpga/bridge_adapter.sv
txe-sweep:
	@rm -rf $(TXE_SWEEP_DIR) && mkdir -p $(TXE_SWEEP_DIR)
	verilator --cc --exe --build --x-assign unique --top-module bridge_adapter -Mdir $(TXE_SWEEP_DIR)/obj \
	    -CFLAGS -O2 -o txe_sweep $(TXE_SWEEP_RTL) tb/bridge/txe_sweep.cpp > $(TXE_SWEEP_DIR)/build.log 2>&1 \
	    || { tail -20 $(TXE_SWEEP_DIR)/build.log; echo "txe-sweep: build failed"; exit 1; }
	@$(TXE_SWEEP_DIR)/obj/txe_sweep $(TXE_SWEEP_PERIOD) > $(TXE_SWEEP_DIR)/runs.txt; status=$$?; \
	grep '^ERROR' $(TXE_SWEEP_DIR)/runs.txt | head -5; \
	grep '^txe_sweep: ' $(TXE_SWEEP_DIR)/runs.txt || { echo "txe-sweep: no summary, exit $$status"; exit 1; }; \
	[ $$status -eq 0 ] || { echo "txe-sweep: wrong words, exit $$status"; exit 1; }
	@awk '/^STOP / {print $$2}' $(TXE_SWEEP_DIR)/runs.txt | sort -u > $(TXE_SWEEP_DIR)/stopped.txt
	@for list in $(TXE_SWEEP_BAD) $(TXE_SWEEP_MISSES); do \
	    test -s $$list || { echo "txe-sweep: no list $$list"; exit 1; }; \
	    if grep -v -E '^(#|[HL]+( |$$)|[[:space:]]*$$)' $$list | grep -q .; then \
	        echo "txe-sweep: $$list has a line that names no pattern"; exit 1; \
	    fi; \
	    grep -v '^#' $$list | awk -v longest=$(TXE_SWEEP_PERIOD) 'NF && length($$1) <= longest {print $$1}' | sort -u \
	        > $(TXE_SWEEP_DIR)/listed.txt; \
	    if diff $(TXE_SWEEP_DIR)/listed.txt $(TXE_SWEEP_DIR)/stopped.txt > $(TXE_SWEEP_DIR)/diff.txt; then \
	        [ $$list = $(TXE_SWEEP_MISSES) ] || { echo "txe-sweep: $$list was accepted"; exit 1; }; \
	        if [ -s $(TXE_SWEEP_DIR)/listed.txt ]; then \
	            echo "txe-sweep: the patterns that stop are those of $$list"; \
	        else \
	            echo "txe-sweep: no pattern stops, and $$list lists none"; \
	        fi; \
	    else \
	        [ $$list = $(TXE_SWEEP_BAD) ] && { echo "txe-sweep: $$list is refused as expected"; continue; }; \
	        sed 's/^</listed, did not stop:/; s/^>/stopped, not listed:/' $(TXE_SWEEP_DIR)/diff.txt | grep ':'; \
	        exit 1; \
	    fi; \
	done

# The arming monitor must pass tb_smoke with at least one initial alignment checked,
# and stop it when the expected arming point is moved by one word either way. The
# checker is not run, so the exit codes and the monitor's lines decide.
ARMING_CASE       := tests/cases/tb_smoke.json
ARMING_BAD_SHIFTS := tests/cases/arming_bad_shifts.txt
ARMING_DIR        := build/tb/arming_check
arming-monitor-check: tb-build
	@rm -rf $(ARMING_DIR) && mkdir -p $(ARMING_DIR)
	$(PYTHON) -m manresa_model.gen --scenario $(ARMING_CASE) --out $(ARMING_DIR)/case
	@sim=$$(tb/top/build_sim.sh) || exit 1; \
	$$sim $(ARMING_DIR)/case > $(ARMING_DIR)/good.log 2>&1; status=$$?; \
	good='^arming_monitor: initial alignments armed as specified [1-9][0-9]*, '; \
	if [ $$status -ne 0 ] || ! grep -q "$$good" $(ARMING_DIR)/good.log; then \
	    tail -5 $(ARMING_DIR)/good.log; \
	    echo "arming-monitor-check: $(ARMING_CASE) did not pass with an arming checked (harness exit $$status)"; \
	    exit 1; \
	fi; \
	echo "arming-monitor-check: $(ARMING_CASE) passes: $$(grep "$$good" $(ARMING_DIR)/good.log)"; \
	shifts=$$(grep -v '^#' $(ARMING_BAD_SHIFTS)); \
	test -n "$$shifts" || { echo "arming-monitor-check: no plusargs in $(ARMING_BAD_SHIFTS)"; exit 1; }; \
	rule='arming_monitor: \(armed\|not armed\) at forward [0-9]*, [0-9]* past the first match'; \
	for plusarg in $$shifts; do \
	    log=$(ARMING_DIR)/bad$${plusarg#+arm_shift=}.log; \
	    $$sim $(ARMING_DIR)/case $$plusarg > $$log 2>&1; status=$$?; \
	    if [ $$status -ne 2 ] || ! grep -q "$$rule" $$log; then \
	        tail -5 $$log; \
	        echo "arming-monitor-check: the monitor did not stop $(ARMING_CASE) with $$plusarg (harness exit $$status)"; \
	        exit 1; \
	    fi; \
	    echo "arming-monitor-check: $$plusarg fails as expected: $$(grep -o "$$rule.*" $$log)"; \
	done

# One traffic at two sets of group clock phases, both run by tb-all, must give
# the same record CRCs. The comparison is first seen to fail on a changed bit.
tb-phase-pair:
	$(PYTHON) scripts/compare_record_crcs.py --self-test build/tb/trace_phase_a
	$(PYTHON) scripts/compare_record_crcs.py build/tb/trace_phase_a build/tb/trace_phase_b

# Every scenario again with other seeds, which moves traffic, errors and phases.
# The rate scenarios measure throughput, which the seed does not change. The record
# scenarios run at fewer seeds, because their traffic matters less than their
# trigger and reset timing and they are long. CI takes two offsets for the lane
# scenarios and one for the record scenarios; tb-seeds-full takes the release set.
TB_SEED_OFFSETS ?= 1000 2000
TB_RECORD_SEED_OFFSETS ?= 1000
TB_SEED_SUMMARY ?= build/tb/seeds_summary.txt
tb-seeds: tb-build
	@{ for offset in $(TB_SEED_OFFSETS); do \
	    for scenario in $(TB_LANE_SEED_CASES); do echo "$$offset $$scenario"; done; \
	done; for offset in $(TB_RECORD_SEED_OFFSETS); do \
	    for scenario in $(TB_RECORD_SEED_CASES); do echo "$$offset $$scenario"; done; \
	done; } | $(PYTHON) scripts/order_cases.py > $(TB_SEED_SUMMARY).order
	@xargs -P $(TB_JOBS) -n 2 sh -c 'TB_SEED_OFFSET=$$0 scripts/run_case.sh -q $$1' < $(TB_SEED_SUMMARY).order \
	    | tee $(TB_SEED_SUMMARY); \
	total=$$(( $(words $(TB_LANE_SEED_CASES)) * $(words $(TB_SEED_OFFSETS)) \
	         + $(words $(TB_RECORD_SEED_CASES)) * $(words $(TB_RECORD_SEED_OFFSETS)) )); \
	passed=$$(grep -c '^PASS ' $(TB_SEED_SUMMARY)); \
	echo "$@: $$passed of $$total seeded runs passed"; \
	$(PYTHON) scripts/judge_summary.py $(TB_SEED_SUMMARY) $(TB_MISSES) $$total

tb-seeds-full:
	$(MAKE) --no-print-directory tb-seeds TB_SEED_OFFSETS="$$(seq -s ' ' 1000 1000 20000)" \
	    TB_RECORD_SEED_OFFSETS="1000 2000 3000" TB_SEED_SUMMARY=build/tb/seeds_full_summary.txt

# Sustained record rates over about 20 ms, outside CI
rates: tb-build
	@TB_TIMEOUT=$${TB_TIMEOUT:-10800} scripts/run_case.sh rates_long; status=$$?; \
	grep '^\(PASS\|FAIL\) \(rates:\|SDRAM\|sdram\)' build/tb/rates_long.log; \
	exit $$status

# Every lane at the full lane rate for some milliseconds, outside CI. A pass needs
# the convergence check's judged verdict, since a run whose pins end outside the
# specification also passes the checker. The verdict test is first seen to refuse
# such a result line.
LANES_LONG_JUDGED := grep -q '^PASS tb_lanes_long: .*, convergence judged: '
lanes-long: tb-build
	@if $(LANES_LONG_JUDGED) tests/cases/lanes_long_bad_outside.txt; then \
	    echo "lanes-long: tests/cases/lanes_long_bad_outside.txt was taken as judged"; exit 1; \
	fi
	@TB_TIMEOUT=$${TB_TIMEOUT:-10800} scripts/run_case.sh -q lanes_long | tee build/tb/lanes_long_summary.txt; \
	grep '^\(FAIL \|harness: \|PASS lane [0-9]* relock\|PASS every lane in sync\|[0-9]* passed\)' \
	    build/tb/lanes_long.log; \
	$(LANES_LONG_JUDGED) build/tb/lanes_long_summary.txt || \
	    { echo "lanes-long: no pass with a judged convergence verdict"; exit 1; }

# ----------------------------------------------------------------------------
# SDRAM model against command sequences
# ----------------------------------------------------------------------------
SDRAM_TEST_CASES := $(sort $(wildcard tests/cases/sdram_good_*.txt tests/cases/sdram_bad_*.txt))
SDRAM_META_CASES := $(sort $(wildcard tests/cases/sdram_meta_*.txt))
SDRAM_TEST       := build/sdram/sdram_model_test

$(SDRAM_TEST): tb/top/sdram_model.cpp tb/top/sdram_model.h tb/top/sdram_model_test.cpp
	mkdir -p $(dir $@)
	$(CXX) -std=c++17 -O2 -Wall -Wextra -Werror -o $@ tb/top/sdram_model.cpp tb/top/sdram_model_test.cpp

# Every good sequence must pass and every bad one report its own violation.
# The runner itself must reject each wrong expectation of the meta cases.
sdram-model-test: $(SDRAM_TEST)
	@test -n "$(SDRAM_TEST_CASES)" || { echo "sdram-model-test: no cases in tests/cases"; exit 1; }
	$(SDRAM_TEST) --log-dir build/sdram $(SDRAM_TEST_CASES)
	@test -n "$(SDRAM_META_CASES)" || { echo "sdram-model-test: no meta cases in tests/cases"; exit 1; }
	@for meta in $(SDRAM_META_CASES); do \
	    if $(SDRAM_TEST) $$meta > build/sdram/meta.txt; then \
	        echo "sdram-model-test: runner accepted the wrong expectation of $$meta"; exit 1; \
	    fi; \
	    grep -q "^FAIL $$(basename $$meta): " build/sdram/meta.txt || \
	        { echo "sdram-model-test: runner did not judge $$meta"; cat build/sdram/meta.txt; exit 1; }; \
	    echo "rejected as required: $$(head -1 build/sdram/meta.txt)"; \
	done

# ----------------------------------------------------------------------------
# Release checks
# ----------------------------------------------------------------------------
COVERAGE_DIR        := build/coverage
COVERAGE_BAR        := 90
COVERAGE_EXCLUSIONS := tests/cases/coverage_exclusions.txt

# Every scenario of tb-all once in a line coverage build. The checker's verdicts are
# tb-all's. Here every run must end in the harness and leave its coverage data,
# except a listed miss whose case the generator refuses.
coverage:
	@rm -rf $(COVERAGE_DIR) && mkdir -p $(COVERAGE_DIR)
	TB_COVERAGE=1 TB_BUILD_JOBS=$(TB_JOBS) tb/top/build_sim.sh > /dev/null
	@printf '%s\n' $(TB_CASES) | TB_COVERAGE=1 TB_OUT_DIR=$(COVERAGE_DIR)/runs \
	    xargs -P $(TB_JOBS) -n 1 scripts/run_case.sh -q | tee $(COVERAGE_DIR)/summary.txt
	@status=0; for scenario in $(TB_CASES); do \
	    name=$$(basename $$scenario .json); run=$(COVERAGE_DIR)/runs/$${name#tb_}; \
	    [ -f $$run/coverage.dat ] && continue; \
	    if grep -q "^$$name " $(TB_MISSES) && grep -q "^FAIL $$name: model generator failed" \
	            $(COVERAGE_DIR)/summary.txt; then \
	        echo "coverage: $$name is a listed miss that the generator refuses, no data"; \
	    else \
	        echo "coverage: $$name left no coverage data"; status=1; \
	    fi; \
	done; exit $$status
	verilator_coverage --write $(COVERAGE_DIR)/merged.dat $(COVERAGE_DIR)/runs/*/coverage.dat
	verilator_coverage --write-info $(COVERAGE_DIR)/merged.info $(COVERAGE_DIR)/merged.dat
	@$(PYTHON) scripts/line_coverage.py --bar $(COVERAGE_BAR) --exclusions $(COVERAGE_EXCLUSIONS) \
	    $(COVERAGE_DIR)/merged.info $(filter rtl/%,$(TB_RTL_FILES)) > $(COVERAGE_DIR)/report.txt; \
	status=$$?; cat $(COVERAGE_DIR)/report.txt; exit $$status

# Line coverage of chosen files by one scenario, such as a scenario written to reach
# them. The checker's verdict is printed but does not decide.
coverage-case:
	@test -n "$(CASE)" && test -n "$(FILES)" || \
	    { echo "coverage-case: give CASE=name and FILES=rtl/..."; exit 2; }
	@rm -rf $(COVERAGE_DIR)/case && mkdir -p $(COVERAGE_DIR)/case
	TB_COVERAGE=1 TB_BUILD_JOBS=$(TB_JOBS) tb/top/build_sim.sh > /dev/null
	-TB_COVERAGE=1 TB_OUT_DIR=$(COVERAGE_DIR)/case scripts/run_case.sh -q $(CASE)
	verilator_coverage --write-info $(COVERAGE_DIR)/case/case.info \
	    $(COVERAGE_DIR)/case/$(patsubst tb_%,%,$(CASE))/coverage.dat
	$(PYTHON) scripts/line_coverage.py --bar $(COVERAGE_BAR) $(COVERAGE_DIR)/case/case.info $(FILES)

# The coverage judge must fail a file under the bar and an excluded line that was reached
coverage-check:
	@out=$$($(PYTHON) scripts/line_coverage.py --bar $(COVERAGE_BAR) tests/cases/coverage_bad.info) \
	    && { echo "$$out"; echo "coverage-check: the report under the bar passed"; exit 1; }; \
	    echo "$$out" | grep -q "^FAIL rtl/core/register_file.sv: 80.0 % of 10 lines is under" \
	    || { echo "$$out"; exit 1; }; \
	    echo "coverage-check: tests/cases/coverage_bad.info fails as expected"
	@out=$$($(PYTHON) scripts/line_coverage.py --bar $(COVERAGE_BAR) \
	    --exclusions tests/cases/coverage_bad_exclusions.txt tests/cases/coverage_bad.info \
	    rtl/core/handshake.sv) \
	    && { echo "$$out"; echo "coverage-check: the exclusion of a reached line passed"; exit 1; }; \
	    echo "$$out" | grep -q "excluded lines 12 were reached" || { echo "$$out"; exit 1; }; \
	    echo "coverage-check: tests/cases/coverage_bad_exclusions.txt fails as expected"

# The smoke scenario on the synthesized netlist. Synthesis runs as in make synth,
# except that the nets the harness probes are kept by name.
NETLIST_DIR  := build/netlist
NETLIST_KEEP := $(addprefix w:u_core.u_lane_path.,core_clk aligned_valid aligned_gen_addr \
                    aligned_in_sync aligned_word lane_state group_rst_n core_rst_n snapshot \
                    counter_clear run) \
                w:u_core.host_rst_n w:u_core.sdram_rst_n
netlist-smoke:
	SYNTH_KEEP='$(NETLIST_KEEP)' scripts/synth.sh $(FPGA_TOP) $(NETLIST_DIR) $(RTL_FILES)
	yosys -q -p "read_json $(NETLIST_DIR)/$(FPGA_TOP).json; hierarchy -top $(FPGA_TOP); \
	    write_verilog -noattr $(NETLIST_DIR)/$(FPGA_TOP).v"
	TB_BUILD_JOBS=$(TB_JOBS) tb/netlist/build_netlist_sim.sh $(NETLIST_DIR)/$(FPGA_TOP).v $(NETLIST_DIR)/sim
	TB_SIM=$(NETLIST_DIR)/sim/Vtb_top TB_OUT_DIR=$(NETLIST_DIR)/runs TB_TIMEOUT=$${TB_TIMEOUT:-7200} \
	    scripts/run_case.sh smoke

# A short run of the whole design in Icarus with every register unknown at the start.
# SYNTHESIS leaves out the concurrent assertions, which Icarus cannot parse.
FOURSTATE_DIR      := build/fourstate
FOURSTATE_SCENARIO := tests/cases/fourstate_traffic.json
FOURSTATE_NS       := 226000
FOURSTATE_SIGNALS  := usb_rd_n usb_wr_n usb_oe_n usb_wakeup_n usb_data_oe sdram_clk sdram_cke \
                      sdram_cs_n sdram_ras_n sdram_cas_n sdram_we_n sdram_dqm sdram_ba sdram_a \
                      sdram_dq_oe tts
four-state:
	@rm -rf $(FOURSTATE_DIR) && mkdir -p $(FOURSTATE_DIR)
	$(PYTHON) -m manresa_model.gen --scenario $(FOURSTATE_SCENARIO) --out $(FOURSTATE_DIR)/case
	$(PYTHON) scripts/fourstate_stimulus.py $(FOURSTATE_DIR)/case $(FOURSTATE_DIR)
	iverilog -g2012 -DSYNTHESIS -o $(FOURSTATE_DIR)/sim.vvp -s tb_fourstate $(TB_RTL_FILES) \
	    tb/fourstate/tb_fourstate.sv 2> $(FOURSTATE_DIR)/build.log \
	    || { cat $(FOURSTATE_DIR)/build.log; exit 1; }
	vvp -n $(FOURSTATE_DIR)/sim.vvp +STIMULUS_DIR=$(FOURSTATE_DIR) \
	    +VALUES=$(FOURSTATE_DIR)/values.txt +TRAFFIC_NS=$(FOURSTATE_NS)
	$(PYTHON) scripts/check_four_state.py --min-traffic-ns $(FOURSTATE_NS) \
	    $(FOURSTATE_DIR)/values.txt $(FOURSTATE_SIGNALS)

# The four-state judge must fail a value list with an unknown control output
four-state-check:
	$(PYTHON) scripts/check_four_state.py --bad tests/cases/fourstate_bad_values.txt $(FOURSTATE_SIGNALS)
