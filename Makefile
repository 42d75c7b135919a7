# ============================================================================
# Makefile : build, test and implementation targets
# ============================================================================

PYTHON ?= /usr/bin/python3
BUILD  ?= build

export PYTHONPATH := $(CURDIR)/model

.PHONY: all test ci lint model-test model tb-all synth pack pnr help

all: test

# ----------------------------------------------------------------------------
# Per-area fragments
# ----------------------------------------------------------------------------
-include mk/fpga.mk
-include mk/tb.mk

# ----------------------------------------------------------------------------
# Checks run by CI
# ----------------------------------------------------------------------------
test: lint model-test tb-all pins-check synth memories-check pack

lint:
	scripts/lint.sh

model-test:
	$(PYTHON) -m pytest -q tests/model

# ----------------------------------------------------------------------------
# Outside CI
# ----------------------------------------------------------------------------
model:
	formal/run_models.sh
