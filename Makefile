# ============================================================================
# Makefile : build, test and implementation targets
# ============================================================================

PYTHON ?= /usr/bin/python3

export PYTHONPATH := $(CURDIR)/model

.PHONY: all test lint model-test convergence-check model mutants relock-histogram release

all: test

# ----------------------------------------------------------------------------
# Per-area fragments
# ----------------------------------------------------------------------------
include mk/fpga.mk
include mk/tb.mk

# ----------------------------------------------------------------------------
# Checks run by CI
# ----------------------------------------------------------------------------
test: lint model-test convergence-check sdram-model-test tb-all tb-phase-pair tb-seeds pins-check pnr-summary-check synth memories-check pack mutants

lint:
	scripts/lint.sh

model-test:
	$(PYTHON) -m pytest -q tests/model

# The convergence verdict must accept the good case and reject each bad one for its reason
convergence-check:
	$(PYTHON) -m manresa_model.convergence tests/cases/convergence_good.json
	$(PYTHON) -m manresa_model.convergence --must-fail $(sort $(wildcard tests/cases/convergence_bad_*.json))

# Planted faults; each must be caught by its check
mutants:
	TB_JOBS=6 $(PYTHON) scripts/mutants.py run --jobs 2

# ----------------------------------------------------------------------------
# Outside CI
# ----------------------------------------------------------------------------
model:
	formal/run_models.sh

relock-histogram:
	$(PYTHON) -m manresa_model.relock_histogram

# Every result from a clean checkout: the CI checks, four seeds, both models
release: test pnr-seeds model relock-histogram rates
