#!/bin/bash
# ============================================================================
# synth.sh : synth_ecp5 of a top module with the ECP5 wrapper cells
# ============================================================================
# usage: synth.sh TOP OUTDIR FILE...

set -euo pipefail

top=$1
outdir=$2
shift 2
[ $# -gt 0 ] || { echo "synth: no source files" >&2; exit 2; }
for file in "$@"; do
    [ -f "$file" ] || { echo "synth: missing source $file" >&2; exit 1; }
done
mkdir -p "$outdir"

# Primitive declarations come from the installed yosys as library files.
# DP16KD and BB are declared only with their simulation models there, so
# they are named as black boxes to keep those models out of the netlist.
datdir=$(yosys-config --datdir)/ecp5
for lib in "$datdir/cells_bb.v" "$datdir/cells_sim.v"; do
    [ -f "$lib" ] || { echo "synth: $lib not found" >&2; exit 1; }
done
libraries="-v $datdir/cells_bb.v -v $datdir/cells_sim.v --allow-lib-module-redef --blackboxed-module DP16KD --blackboxed-module BB"

# SYNTH_KEEP names wires to keep through synthesis, so that a testbench can
# probe them in the netlist. make synth sets none.
keep=""
if [ -n "${SYNTH_KEEP:-}" ]; then
    keep="setattr -set keep 1 $SYNTH_KEEP"
fi

yosys -q -l "$outdir/synth.log" -p "
    read_slang -D SYNTHESIS $libraries $* --top $top
    $keep
    synth_ecp5 -nowidelut -top $top -json $outdir/$top.json
    tee -q -o $outdir/stat.txt stat
"

# Cell totals
awk '
    $2 == "LUT4"             { lut   = $1 }
    $2 == "CCU2C"            { carry = $1 }
    $2 == "TRELLIS_FF"       { ff    = $1 }
    $2 == "PDPW16KD"         { pdpw  = $1 }
    $2 == "DP16KD"           { dp    = $1 }
    $2 == "TRELLIS_DPR16X4"  { lutram = $1 }
    END {
        printf "synth: LUT4 %d, CCU2C %d, TRELLIS_FF %d, PDPW16KD %d, DP16KD %d, TRELLIS_DPR16X4 %d\n",
               lut, carry, ff, pdpw, dp, lutram
    }' "$outdir/stat.txt" | tee "$outdir/resources.txt"
