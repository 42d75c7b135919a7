# ============================================================================
# tb.mk : pin-level testbench in Verilator
# ============================================================================

TB_JOBS      ?= 12
TB_CASES     := $(sort $(wildcard tests/cases/tb_*.json))

# The behavioral cells replace the ECP5 ones of the synthesis list.
ifneq ($(CELL_BEHAV_FILES),)
TB_RTL_FILES ?= $(PKG_FILES) $(CELL_BEHAV_FILES) $(LANE_FILES) $(CORE_FILES) $(FPGA_FILES)
else
TB_RTL_FILES ?= rtl/pkg/manresa_pkg.sv \
                $(sort $(wildcard rtl/cells/behav/*.sv)) \
                $(sort $(wildcard rtl/lane/*.sv)) \
                $(sort $(wildcard rtl/core/*.sv)) \
                $(sort $(wildcard rtl/fpga/*.sv))
endif
export TB_RTL_FILES

.PHONY: tb-files tb-build tb-case tb-all

tb-files:
	@echo $(TB_RTL_FILES)

tb-build:
	tb/top/build_sim.sh

tb-case:
	@test -n "$(CASE)" || { echo "tb-case: give CASE=name for tests/cases/tb_name.json"; exit 2; }
	scripts/run_case.sh $(CASE)

# Every scenario runs even when an earlier one fails, so the summary is complete.
tb-all: tb-build
	@test -n "$(TB_CASES)" || { echo "tb-all: no scenarios match tests/cases/tb_*.json"; exit 1; }
	@printf '%s\n' $(TB_CASES) | xargs -P $(TB_JOBS) -n 1 scripts/run_case.sh -q | tee build/tb/summary.txt; \
	total=$(words $(TB_CASES)); \
	passed=$$(grep -c '^PASS ' build/tb/summary.txt); \
	echo "tb-all: $$passed of $$total scenarios passed"; \
	test "$$passed" -eq "$$total"
