#!/bin/bash
# ============================================================================
# ooc.sh : out-of-context synthesis and timing of one unit
# ============================================================================
# usage: ooc.sh UNIT MHZ OUTDIR FILE...

set -euo pipefail

[ $# -ge 4 ] || { echo "usage: ooc.sh UNIT MHZ OUTDIR FILE..." >&2; exit 2; }
unit=$1
mhz=$2
outdir=$3
shift 3

scripts/synth.sh "$unit" "$outdir" "$@"

# Clocks named in OOC_CLOCKS (NET:MHZ ...) get their own target, the rest MHZ
: > "$outdir/clocks.py"
for pair in ${OOC_CLOCKS:-}; do
    echo "ctx.addClock(\"${pair%%:*}\", ${pair##*:})" >> "$outdir/clocks.py"
done

status=0
seed=${OOC_SEED:-1}
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json "$outdir/$unit.json" \
    --out-of-context --placer static --seed "$seed" --threads 1 \
    --freq "$mhz" --pre-pack "$outdir/clocks.py" \
    --report "$outdir/report.json" --log "$outdir/nextpnr.log" --quiet || status=$?
grep -E "Max frequency for clock" "$outdir/nextpnr.log" | sed 's/^Info: /ooc: /' || true
if [ "$status" -ne 0 ]; then
    echo "ooc: $unit misses $mhz MHz or failed on seed $seed, see $outdir/nextpnr.log" >&2
    exit "$status"
fi
echo "ooc: $unit meets $mhz MHz on seed $seed"
