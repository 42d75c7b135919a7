#!/bin/sh
# ============================================================================
# run_models.sh : build and check the Rumur protocol models
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/formal
mkdir -p "$out"

for tool in rumur gcc timeout; do
    if ! command -v $tool >/dev/null 2>&1; then
        echo "run_models: $tool not found" >&2
        exit 1
    fi
done

status=0

# check MODEL [RUMUR OPTION...]
check() {
    model=$1
    shift
    log=$out/$model.log

    if ! rumur --colour off "$@" --output "$out/$model.c" "$root/formal/$model.m" \
            >"$out/$model.rumur.log" 2>&1; then
        echo "$model: FAIL (rumur, see $out/$model.rumur.log)"
        status=1
        return
    fi
    if ! gcc -std=c11 -O2 -mcx16 -o "$out/$model" "$out/$model.c" -lpthread \
            >"$out/$model.gcc.log" 2>&1; then
        echo "$model: FAIL (gcc, see $out/$model.gcc.log)"
        status=1
        return
    fi

    start=$(date +%s)
    timeout 300 "$out/$model" >"$log" 2>&1
    rc=$?
    seconds=$(( $(date +%s) - start ))

    figures=$(grep -E '^[[:space:]]+[0-9]+ states, [0-9]+ rules fired' "$log" | tail -n 1)
    if [ $rc -eq 124 ]; then
        echo "$model: FAIL (time-out after 300 s, see $log)"
        status=1
    elif [ $rc -ne 0 ] || ! grep -q 'No error found' "$log" || [ -z "$figures" ]; then
        echo "$model: FAIL (exit $rc, see $log)"
        grep -E 'Assertion failed|invariant .* failed|liveness property|deadlock|read of undefined' \
            "$log" | head -n 3
        status=1
    else
        states=$(echo "$figures" | awk '{print $1}')
        rules=$(echo "$figures" | awk '{print $3}')
        printf '%s: PASS  %s states  %s rules fired  %s s\n' "$model" "$states" "$rules" "$seconds"
    fi
}

check deletion_pipeline

# Every fault-free run of this model ends at rest, so progress is checked by
# its liveness properties rather than by deadlock detection.
check lane_join --deadlock-detection off

# Runs of the ring model end at rest too.
check record_ring --deadlock-detection off

exit $status
