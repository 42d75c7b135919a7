# ============================================================================
# Makefile : build, test and implementation targets
# ============================================================================

PYTHON ?= /usr/bin/python3

export PYTHONPATH := $(CURDIR)/model

.PHONY: all test test-testbench test-design lint model-test convergence-check model mutants \
        mutants-check relock-histogram release

all: test

# ----------------------------------------------------------------------------
# Per-area fragments
# ----------------------------------------------------------------------------
include mk/fpga.mk
include mk/tb.mk

# ----------------------------------------------------------------------------
# Checks run by CI
# ----------------------------------------------------------------------------
# The testbench runs take most cores, so the reference model's tests and the
# implementation run beside them. Each chain stops at its first failure, and every
# target's output is printed whole when it ends. Make before 4.4 ignores the
# prerequisites of .NOTPARALLEL and would run each chain's steps at once.
test:
	@$(if $(filter 3.% 4.0% 4.1% 4.2% 4.3%,$(MAKE_VERSION)), \
	    echo "test: GNU make 4.4 or later is needed (this is $(MAKE_VERSION))"; exit 1;)
	@$(MAKE) --no-print-directory -j2 --output-sync=target test-testbench test-design

.NOTPARALLEL: test-testbench test-design
test-testbench: lint sdram-model-test tb-all tb-phase-pair tb-seeds mutants-check mutants
test-design: model-test convergence-check arming-monitor-check txe-sweep coverage-check four-state-check pins-check \
             pnr-summary-check floorplan-check synth memories-check pack io-registers-check io-delays-check

lint:
	scripts/lint.sh

model-test:
	$(PYTHON) -m pytest -q tests/model

# The convergence verdict must accept the good cases and reject each bad one for its reason
convergence-check:
	$(PYTHON) -m manresa_model.convergence $(sort $(wildcard tests/cases/convergence_good*.json))
	$(PYTHON) -m manresa_model.convergence --must-fail $(sort $(wildcard tests/cases/convergence_bad_*.json))

# Planted faults; each must be caught by its check. The clean design's results are
# those of tb-all.
mutants: tb-all
	$(PYTHON) scripts/mutants.py run --jobs $(TB_JOBS)

# The runner must fail a row wrongly marked equivalent and an incomplete baseline
mutants-check:
	@out=$$($(PYTHON) scripts/mutants.py run --jobs 1 --table tests/cases/mutations_bad_equivalent.tsv 2>&1) \
	    && { echo "$$out"; echo "mutants-check: the wrong equivalence passed"; exit 1; }; \
	    echo "$$out" | grep -q "^ERROR .*equivalence not proven" || { echo "$$out"; exit 1; }; \
	    echo "mutants-check: tests/cases/mutations_bad_equivalent.tsv fails as expected"
	@out=$$($(PYTHON) scripts/mutants.py run --baseline tests/cases/tb_summary_bad.txt 2>&1) \
	    && { echo "$$out"; echo "mutants-check: the incomplete baseline passed"; exit 1; }; \
	    echo "$$out" | grep -q "lacks .* scenarios" || { echo "$$out"; exit 1; }; \
	    echo "mutants-check: tests/cases/tb_summary_bad.txt is refused as a baseline"

# ----------------------------------------------------------------------------
# Outside CI
# ----------------------------------------------------------------------------
model:
	formal/run_models.sh

relock-histogram:
	$(PYTHON) -m manresa_model.relock_histogram

# Every result from a clean checkout. The CI checks come first, then the unit growth
# since release 1.0, then the models on an otherwise idle machine because their limit
# is in seconds, then the long runs side by side. Each long run's output is printed
# whole when it ends, and every one runs even when another fails.
RELEASE_JOBS ?= 8

release:
	@$(MAKE) --no-print-directory test
	@$(MAKE) --no-print-directory unit-growth
	@$(MAKE) --no-print-directory model
	@$(MAKE) --no-print-directory -k -j --output-sync=target TB_JOBS=$(RELEASE_JOBS) release-long

.PHONY: release-long release-pnr
release-long: tb-seeds-full release-pnr relock-histogram rates lanes-long coverage netlist-smoke \
              four-state

release-pnr:
	@$(MAKE) --no-print-directory pnr-seeds
