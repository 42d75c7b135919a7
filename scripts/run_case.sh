#!/bin/bash
# ============================================================================
# run_case.sh : one pin-level scenario from model to checker
# ============================================================================

set -uo pipefail

quiet=0
if [ "${1:-}" = "-q" ]; then
    quiet=1
    shift
fi
if [ $# -ne 1 ]; then
    echo "usage: scripts/run_case.sh [-q] NAME | tests/cases/tb_NAME.json" >&2
    exit 2
fi

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

name=$(basename "$1" .json)
name=${name#tb_}
scenario=tests/cases/tb_$name.json
offset=${TB_SEED_OFFSET:-0}
run=$name
[ "$offset" = 0 ] || run=$name-s$offset
out_dir=${TB_OUT_DIR:-build/tb}
case_dir=$out_dir/$run
log=$out_dir/$run.log
python=/usr/bin/python3
timeout_s=${TB_TIMEOUT:-1200}

mkdir -p "$out_dir"
: > "$log"
if [ $quiet -eq 1 ]; then
    exec 3>&1 > "$log" 2>&1
else
    exec 3>&1 > >(tee -a "$log") 2>&1
fi

result() {
    echo "$1 tb_$run: $2"
    [ $quiet -eq 1 ] && echo "$1 tb_$run: $2" >&3
    exit "$3"
}

if [ ! -f "$scenario" ]; then
    result FAIL "no scenario $scenario" 2
fi

# Model stimulus
rm -rf "$case_dir"
echo "== gen $scenario"
if ! PYTHONPATH=model $python -m manresa_model.gen --scenario "$scenario" --out "$case_dir" \
        --seed-offset "$offset"; then
    result FAIL "model generator failed (log $log)" 1
fi

# Simulator
# TB_SIM names a simulator built elsewhere, as the netlist one
echo "== build"
if [ -n "${TB_SIM:-}" ]; then
    sim=$TB_SIM
    [ -x "$sim" ] || result FAIL "no simulator $sim" 1
elif ! sim=$(tb/top/build_sim.sh); then
    result FAIL "simulator build failed (log $log)" 1
fi

# Simulation
echo "== run $sim $case_dir"
timeout "$timeout_s" "$sim" "$case_dir"
harness=$?
case $harness in
0) ;;
3) echo "run_case: harness reported bad stimulus or bus errors" ;;
124) result FAIL "harness timed out after ${timeout_s} s (log $log)" 1 ;;
*) stop=$(grep -m1 -o '[a-z_]*_monitor: FAIL .*' "$log")
   result FAIL "harness exited with $harness${stop:+, $stop} (log $log)" 1 ;;
esac

# Checker
echo "== check $case_dir"
PYTHONPATH=model $python -m manresa_model.check --case-dir "$case_dir"
checker=$?

speed=$(awk '/^simulated_us/ {us = $2} /^wall_s/ {s = $2} END {printf "%.0f us in %.0f s", us, s}' \
    "$case_dir/harness.txt" 2>/dev/null)
converged=$(head -1 "$case_dir/convergence.txt" 2>/dev/null)
converged=${converged:-convergence not decided}
if [ $checker -ne 0 ]; then
    result FAIL "checker exited with $checker, $speed, $converged (log $log)" "$checker"
fi
if [ $harness -ne 0 ]; then
    result FAIL "harness exited with $harness, $speed, $converged (log $log)" "$harness"
fi
result PASS "$speed, $converged" 0
