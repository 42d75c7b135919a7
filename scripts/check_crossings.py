#!/usr/bin/env python3
# ============================================================================
# check_crossings.py : routed clock-crossing delays against their bounds
# ============================================================================
"""Usage: check_crossings.py REPORT_JSON [--bad REPORT_JSON ...]

Reads nextpnr's timing report, which holds only the worst routed path of every pair of
clock domains, and checks that path against the tightest bound of the crossings that
the crossing list gives for the pair. It therefore judges clock pairs, not the
crossings of the list one by one: every crossing of a pair is within the pair's
tightest bound when the worst path is. A pair that is not in the list fails, so a new
crossing cannot pass unnoticed. Pairs whose crossings are all reset synchronizers or
asynchronous controls have no bound and are listed as such.
"""

import json
import re
import sys

# Tightest routed-delay bound of each pair, in ns; None where no bound is needed
BOUNDS = (
    (r"core_clk", r"group_clk\[\d\]", 6.67, "elastic read pointer, Gray bit skew"),
    (r"group_clk\[\d\]", r"core_clk", 20.0, "elastic write pointer, Gray bit skew"),
    (r"core_clk", r"host_clk", 10.0, "register read data held by the handshake"),
    (r"host_clk", r"core_clk", 20.0, "register request payload held by the handshake"),
    (r"core_clk", r"ref_clk_25", 40.0, "soft-reset mask held by the handshake"),
    (r"group_clk\[\d\]", r"ref_clk_25", 40.0, "clock-monitor toggle, single bit"),
    (r"core_clk", r"sdram_clk(_int)?", 10.0, "record FIFO write pointer and event counts, Gray bit skew"),
    (r"sdram_clk(_int)?", r"core_clk", 10.0, "record FIFO read pointer, Gray bit skew"),
    (r"sdram_clk(_int)?", r"host_clk", 10.0, "stream FIFO write pointer, Gray bit skew"),
    (r"host_clk", r"sdram_clk(_int)?", 10.0, "stream FIFO read pointer and record-done count, Gray bit skew"),
    (r"ref_clk_25", r"core_clk", 20.0, "record and group stop flags"),
    (r"ref_clk_25", r"host_clk", 20.0, "stream stop flag"),
    (r"host_clk", r"ref_clk_25", None, "host reset ready, single-bit level"),
    (r"ref_clk_25", r"sdram_clk(_int)?", 20.0, "record and stream stop flags"),
    (r"ref_clk_25", r"group_clk\[\d\]", None, "reset synchronizers, front-end gearing reset"),
)
CLOCK = re.compile(r"posedge \$glbnet\$(\S+?)(\$TRELLIS_IO_IN)?$|posedge (\S+?)\$TRELLIS_IO_OUT$")


def clock_name(edge):
    match = CLOCK.match(edge)
    if not match:
        return None
    return match.group(1) or match.group(3)


def check(path):
    try:
        report = json.load(open(path))
        paths = report["critical_paths"]
    except (OSError, ValueError, KeyError) as error:
        print(f"check_crossings: cannot read {path}: {error}")
        return 1
    failures = 0
    pairs = 0
    for entry in paths:
        source, sink = entry["from"], entry["to"]
        if "<async>" in (source, sink):
            continue
        source_clock, sink_clock = clock_name(source), clock_name(sink)
        if source_clock is None or sink_clock is None:
            print(f"FAIL unparsed clock pair {source} -> {sink}")
            failures += 1
            continue
        if source_clock == sink_clock:
            continue
        pairs += 1
        delay = sum(step["delay"] for step in entry["path"])
        for source_pattern, sink_pattern, bound, what in BOUNDS:
            if re.fullmatch(source_pattern, source_clock) and re.fullmatch(sink_pattern, sink_clock):
                if bound is None:
                    print(f"none {source_clock:>12} -> {sink_clock:<12} {delay:6.2f} ns  ({what})")
                elif delay < bound:
                    print(f"PASS {source_clock:>12} -> {sink_clock:<12} {delay:6.2f} ns < {bound:5.2f} ns  ({what})")
                else:
                    print(f"FAIL {source_clock:>12} -> {sink_clock:<12} {delay:6.2f} ns >= {bound:5.2f} ns  ({what})")
                    failures += 1
                break
        else:
            print(f"FAIL {source_clock} -> {sink_clock}: crossing not in the crossing list")
            failures += 1
    if pairs == 0:
        print(f"check_crossings: no cross-domain path in {path}")
        return 1
    print(f"check_crossings: {pairs} clock pairs judged by their worst path, {failures} failed in {path}")
    return 1 if failures else 0


def main():
    arguments = sys.argv[1:]
    if not arguments:
        sys.exit(__doc__)
    if arguments[0] == "--bad":
        status = 0
        for path in arguments[1:]:
            if check(path) == 0:
                print(f"check_crossings: bad report {path} passed")
                status = 1
        return status
    return max(check(path) for path in arguments)


if __name__ == "__main__":
    sys.exit(main())
