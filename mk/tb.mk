# ============================================================================
# tb.mk : pin-level testbench in Verilator
# ============================================================================

TB_JOBS      ?= 12
TB_MISSES    := tests/cases/tb_known_misses.txt
TB_LONG      := tests/cases/tb_rates_long.json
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
        tb-phase-pair sdram-model-test rates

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

# Every scenario runs even when an earlier one fails, so the summary is complete.
tb-all: tb-build
	@test -n "$(TB_CASES)" || { echo "tb-all: no scenarios match tests/cases/tb_*.json"; exit 1; }
	@printf '%s\n' $(TB_CASES) | xargs -P $(TB_JOBS) -n 1 scripts/run_case.sh -q | tee build/tb/summary.txt; \
	total=$(words $(TB_CASES)); \
	passed=$$(grep -c '^PASS ' build/tb/summary.txt); \
	echo "tb-all: $$passed of $$total scenarios passed"; \
	$(PYTHON) scripts/judge_summary.py build/tb/summary.txt $(TB_MISSES) $$total
	@for bad in tests/cases/tb_summary_bad*.txt; do \
	    if $(PYTHON) scripts/judge_summary.py $$bad $(TB_MISSES) > /dev/null; then \
	        echo "tb-all: judge_summary.py accepted $$bad"; exit 1; \
	    fi; \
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
	done; } | xargs -P $(TB_JOBS) -n 2 sh -c 'TB_SEED_OFFSET=$$0 scripts/run_case.sh -q $$1' \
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
