#!/bin/sh
# ============================================================================
# run_models.sh : build and check the Rumur protocol models
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/formal
mkdir -p "$out"

for tool in rumur gcc timeout sed; do
    if ! command -v $tool >/dev/null 2>&1; then
        echo "run_models: $tool not found" >&2
        exit 1
    fi
done

status=0

# Six verifier threads at most, since the machine is shared.
threads=${MODEL_THREADS:-6}

# check NAME SOURCE [RUMUR OPTION...]
check() {
    model=$1
    source=$2
    shift 2
    log=$out/$model.log

    if ! rumur --colour off --threads $threads "$@" --output "$out/$model.c" "$source" \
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

# One copy of the deletion pipeline model per kind of run
for kind in 0 1 2 3; do
    copy=$out/deletion_pipeline_$kind.m
    sed "s/^  RUN_KIND      : 0;/  RUN_KIND      : $kind;/" "$root/formal/deletion_pipeline.m" > "$copy"
    if ! grep -q "^  RUN_KIND      : $kind;" "$copy"; then
        echo "deletion_pipeline_$kind: FAIL (RUN_KIND not set)"
        status=1
        continue
    fi
    check deletion_pipeline_$kind "$copy"
done

# Every fault-free run of this model ends at rest, so progress is checked by
# its liveness properties rather than by deadlock detection.
check lane_join "$root/formal/lane_join.m" --deadlock-detection off

# Runs of the ring model end at rest too.
check record_ring "$root/formal/record_ring.m" --deadlock-detection off

exit $status
