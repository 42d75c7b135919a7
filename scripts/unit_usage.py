#!/usr/bin/env python3
# ============================================================================
# unit_usage.py : logic cells, flip-flops and RAMs per unit
# ============================================================================
"""Usage: unit_usage.py ROUTED_JSON

Counts the packed cells of a routed netlist per unit by instance path. A
TRELLIS_COMB is one LUT4 (or half a carry cell), so the COMB column is the unit's
LUT use in the specification's terms.
"""

import json
import re
import sys

UNITS = (
    ("Lane receiver and block lock (16)", r"u_lane_path\.g_lane\[\d+\]\.u_receiver"),
    ("Elastic buffer (16)", r"u_lane_path\.g_lane\[\d+\]\.u_buffer"),
    ("Deletion controller", r"u_lane_path\.u_deletion"),
    ("Alignment controller", r"u_lane_path\.u_align"),
    ("Deskew, compare, counters, generator (16)", r"u_lane_path\.g_deskew"),
    ("Lane path glue and register read-back", r"u_lane_path\."),
    ("Bridge adapter", r"u_bridge"),
    ("Registers, crossings, resets, status", r"u_core\."),
    ("Front ends, top and cells without a path", r"."),
)
KINDS = ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "TRELLIS_RAMW")


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    design = json.load(open(sys.argv[1]))
    cells = next(iter(design["modules"].values()))["cells"]
    counts = {unit: dict.fromkeys(KINDS, 0) for unit, _ in UNITS}
    for name, cell in cells.items():
        if cell["type"] not in KINDS:
            continue
        for unit, pattern in UNITS:
            if re.search(pattern, name):
                counts[unit][cell["type"]] += 1
                break
    print("%-44s %8s %8s %6s %6s" % ("unit", "COMB", "FF", "RAM", "RAMW"))
    total = dict.fromkeys(KINDS, 0)
    for unit, _ in UNITS:
        row = counts[unit]
        for kind in KINDS:
            total[kind] += row[kind]
        print("%-44s %8d %8d %6d %6d" % (unit, row["TRELLIS_COMB"], row["TRELLIS_FF"],
                                          row["DP16KD"], row["TRELLIS_RAMW"]))
    print("%-44s %8d %8d %6d %6d" % ("total", total["TRELLIS_COMB"], total["TRELLIS_FF"],
                                      total["DP16KD"], total["TRELLIS_RAMW"]))
    if total["TRELLIS_COMB"] == 0:
        sys.exit("unit_usage: no logic cells found")


if __name__ == "__main__":
    main()
