#!/bin/bash
# ============================================================================
# pnr.sh : nextpnr-ecp5 pack or place and route of manresa_top
# ============================================================================
# usage: pnr.sh [--pack-only] [--seed N] NETLIST LPF OUTDIR

set -euo pipefail

mode=full
seed=1
while [ $# -gt 0 ]; do
    case $1 in
        --pack-only) mode=pack; shift ;;
        --seed)      seed=$2; shift 2 ;;
        -*)          echo "pnr: unknown option $1" >&2; exit 2 ;;
        *)           break ;;
    esac
done
[ $# -eq 3 ] || { echo "usage: pnr.sh [--pack-only] [--seed N] NETLIST LPF OUTDIR" >&2; exit 2; }
netlist=$1
lpf=$2
outdir=$3
for file in "$netlist" "$lpf"; do
    [ -f "$file" ] || { echo "pnr: missing $file" >&2; exit 1; }
done
mkdir -p "$outdir"
rm -f "$outdir/status" "$outdir/manresa_top.bit"
log=$outdir/nextpnr.log

device=(--85k --package CABGA554 --speed 8)

# Pack only, for CI
if [ "$mode" = pack ]; then
    status=0
    nextpnr-ecp5 "${device[@]}" --json "$netlist" --lpf "$lpf" \
        --pack-only --write "$outdir/packed.json" --log "$log" --quiet || status=$?
else
    # One thread per run, so that seeds can run side by side
    status=0
    rm -f "$outdir/floorplan.json"
    FLOORPLAN_RECORD=$outdir/floorplan.json \
    nextpnr-ecp5 "${device[@]}" --json "$netlist" --lpf "$lpf" \
        --placer static --seed "$seed" --threads 1 \
        --pre-place "$(dirname "$0")/floorplan.py" \
        --report "$outdir/report.json" --detailed-timing-report \
        --placed-svg "$outdir/placement.svg" \
        --textcfg "$outdir/manresa_top.config" \
        --write "$outdir/routed.json" \
        --log "$log" --quiet || status=$?
fi

# Constraints that nextpnr could not apply leave a clock untimed
if grep -E "ignoring clock constraint|does not exist in design|not found in design" "$log"; then
    echo "pnr: a constraint in $lpf was not applied" >&2
    status=1
fi

# Edge clocks and dividers as placed
grep -E "Promoted '.*' to bank [0-9]+ ECLK[0-9]" "$log" | sed 's/^Info: /pnr: /' || true
if [ "$mode" = full ]; then
    grep -E "Max frequency for clock|Max delay" "$log" | sed 's/^Info: /pnr: /' || true
fi

if [ "$status" -ne 0 ]; then
    echo fail > "$outdir/status"
    echo "pnr: nextpnr failed (exit $status), see $log" >&2
    exit "$status"
fi

if [ "$mode" = full ]; then
    # Edge-clock cells as placed
    /usr/bin/python3 - "$outdir/routed.json" <<'PLACED'
import json, sys
cells = next(iter(json.load(open(sys.argv[1]))["modules"].values()))["cells"]
for name, cell in sorted(cells.items()):
    if cell["type"] in ("ECLKSYNCB", "CLKDIVF", "EHXPLLL"):
        print(f"pnr: {cell['type']:<9} {name:<36} {cell['attributes'].get('NEXTPNR_BEL', '?')}")
PLACED

    # Floorplan sites and regions as routed
    floorplan_status=0
    /usr/bin/python3 "$(dirname "$0")/check_floorplan.py" "$outdir/routed.json" "$outdir/floorplan.json" \
        > "$outdir/floorplan.txt" 2>&1 || floorplan_status=$?
    cat "$outdir/floorplan.txt"
    [ "$floorplan_status" -eq 0 ] || { echo fail > "$outdir/status"; exit 1; }

    # Bitstream for a quad SPI configuration flash
    ecppack --compress --spimode qspi --input "$outdir/manresa_top.config" --bit "$outdir/manresa_top.bit"
    echo "pnr: bitstream $outdir/manresa_top.bit"
fi
echo pass > "$outdir/status"
echo "pnr: $mode run passed, log $log"
