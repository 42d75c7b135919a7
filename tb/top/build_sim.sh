#!/bin/bash
# ============================================================================
# build_sim.sh : verilate the pin-level harness, cached by content
# ============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

# Sources
if [ -z "${TB_RTL_FILES:-}" ]; then
    TB_RTL_FILES=$(make -s --no-print-directory tb-files)
fi
harness="tb/top/join_monitor.sv tb/top/arming_monitor.sv tb/top/buffer_reset_monitor.sv tb/top/crossing_reset_monitor.sv tb/top/vote_probe.sv tb/top/tb_top.sv tb/top/main.cpp tb/top/host_model.cpp tb/top/lvds_driver.cpp
 tb/top/record_probe.cpp tb/top/sdram_model.cpp"
headers="tb/top/host_model.h tb/top/lvds_driver.h tb/top/json_value.h tb/top/record_probe.h tb/top/sdram_model.h"
for file in $TB_RTL_FILES $harness $headers; do
    if [ ! -f "$file" ]; then
        echo "build_sim: missing source $file" >&2
        exit 1
    fi
done

# The C++ is built at -O2 so that the binary runs on any x86-64 host.
flags="--cc --exe --build --timing --assert --pins-inout-enables
 --timescale 1ns/1fs --top-module tb_top --x-assign unique --x-initial unique --x-initial-edge
 -CFLAGS -O2 -CFLAGS -std=c++17
 -MAKEFLAGS OPT_FAST=-O2 -MAKEFLAGS OPT_SLOW=-O2 -MAKEFLAGS OPT_GLOBAL=-O2 -o Vtb_top"

# The trace unit's ports are probed once it is among the sources.
case " $TB_RTL_FILES " in
*/trace_unit.sv*) flags="$flags +define+TB_TRACE_UNIT" ;;
esac

# Waveforms cost speed, so they get a build of their own.
if [ "${TB_TRACE:-0}" = 1 ]; then
    flags="$flags --trace-fst -CFLAGS -DTB_TRACE"
fi

# Line coverage, for make coverage
if [ "${TB_COVERAGE:-0}" = 1 ]; then
    flags="$flags --coverage-line -CFLAGS -DTB_COVERAGE"
fi

# Cache key
hash=$({
    verilator --version
    echo "$flags"
    for file in $TB_RTL_FILES $harness $headers; do
        echo "== $file"
        cat "$file"
    done
} | sha256sum | cut -c1-16)
cache=build/tb/_sim
dir=$cache/$hash
mkdir -p "$cache"

# Parallel scenarios share one build, so the first one builds while the rest wait.
exec 9> "$dir.lock"
flock 9
if [ ! -x "$dir/Vtb_top" ]; then
    rm -rf "$dir"
    mkdir -p "$dir"
    echo "build_sim: verilating into $dir" >&2
    # The C++ build runs its own jobs: under a parallel make the inherited
    # jobserver would hold it to the caller's few slots.
    # shellcheck disable=SC2086
    if ! env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL \
            verilator $flags --build-jobs "${TB_BUILD_JOBS:-8}" -Mdir "$dir" $TB_RTL_FILES $harness \
            > "$dir/build.log" 2>&1; then
        tail -40 "$dir/build.log" >&2
        echo "build_sim: build failed, log in $dir/build.log" >&2
        exit 1
    fi
fi
echo "$root/$dir/Vtb_top"
