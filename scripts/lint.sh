#!/usr/bin/env bash
# ============================================================================
# lint.sh : Verilator lint of the whole design, behavioral cells
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

files=$(make -s --no-print-directory tb-files)
flags="--lint-only -Wall --timing --timescale 1ns/1fs scripts/lint.vlt"

# Design
verilator $flags --top-module manresa_top $files
echo "lint: manresa_top clean"
verilator $flags --top-module trace_unit $files; echo "lint: trace_unit clean"

# Bad input must fail
if verilator $flags --top-module lint_bad tests/cases/lint_bad.sv >/dev/null 2>&1; then
  echo "lint: tests/cases/lint_bad.sv passed, so the lint no longer catches warnings" >&2
  exit 1
fi
echo "lint: tests/cases/lint_bad.sv fails as expected"
