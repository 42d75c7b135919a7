#!/bin/bash
# ============================================================================
# build_netlist_sim.sh : verilate the harness around the synthesized netlist
# ============================================================================
# usage: build_netlist_sim.sh NETLIST.v OUTDIR

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

netlist=$1
outdir=$2

# ECP5 cell models of the installed Yosys, read in place
datdir=$(yosys-config --datdir)
libraries="$datdir/ecp5/cells_sim.v $datdir/simcells.v"
harness="rtl/cells/behav/cell_pll.sv tb/netlist/ecp5_standins.sv tb/top/tb_top.sv tb/top/main.cpp
 tb/top/host_model.cpp tb/top/lvds_driver.cpp tb/top/record_probe.cpp tb/top/sdram_model.cpp"
for file in "$netlist" $libraries $harness; do
    if [ ! -f "$file" ]; then
        echo "build_netlist_sim: missing source $file" >&2
        exit 1
    fi
done

# The cell models draw many lint warnings, so only errors stop the build.
flags="--cc --exe --build --timing --assert --pins-inout-enables
 --timescale 1ns/1fs --top-module tb_top --prefix Vtb_top +define+TB_NETLIST --x-assign unique --x-initial unique
 --x-initial-edge -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-MULTIDRIVEN
 -CFLAGS -O2 -CFLAGS -std=c++17 -CFLAGS -I$root/tb/top
 -MAKEFLAGS OPT_FAST=-O1 -MAKEFLAGS OPT_SLOW=-O1 -MAKEFLAGS OPT_GLOBAL=-O2 -o Vtb_top"

rm -rf "$outdir"
mkdir -p "$outdir"
echo "build_netlist_sim: verilating into $outdir" >&2
start=$(date +%s)
# shellcheck disable=SC2086
if ! verilator $flags --build-jobs "${TB_BUILD_JOBS:-3}" -Mdir "$outdir" +incdir+"$datdir/ecp5" \
        -v "$datdir/ecp5/cells_sim.v" -v "$datdir/simcells.v" \
        rtl/cells/behav/cell_pll.sv tb/netlist/ecp5_standins.sv "$netlist" tb/top/tb_top.sv \
        tb/top/main.cpp tb/top/host_model.cpp tb/top/lvds_driver.cpp tb/top/record_probe.cpp \
        tb/top/sdram_model.cpp > "$outdir/build.log" 2>&1; then
    tail -40 "$outdir/build.log" >&2
    echo "build_netlist_sim: build failed, log in $outdir/build.log" >&2
    exit 1
fi
echo "build_netlist_sim: built in $(( $(date +%s) - start )) s" >&2
echo "$root/$outdir/Vtb_top"
