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

# Unit, instance pattern, the specification's LUT and RAM estimates (None where the
# specification gives none). The first pattern that matches takes the cell.
UNITS = (
    ("Lane receiver and block lock (16)", r"u_lane_path\.g_lane\[\d+\]\.u_receiver", 8000, 0),
    ("Elastic buffer with SKP removal (16)", r"u_lane_path\.g_lane\[\d+\]\.u_buffer", 12800, 16),
    ("Deletion and deskew controller", r"u_lane_path\.(u_deletion|u_align)", 3000, 0),
    ("Deskew, compare, counters, generator (16)", r"u_lane_path\.g_deskew", 19200, 32),
    ("Lane path glue and register read-back", r"u_lane_path\.", None, None),
    ("Trace, trigger and record builder", r"u_core\.u_trace", 4500, 68),
    ("SDRAM controller and drain", r"u_core\.u_record_store|^u_sdram_", 2500, 4),
    ("Bridge, registers and status", r"u_bridge|u_core\.", 3500, 4),
    ("Front ends, top and cells without a path", r".", None, None),
)
KINDS = ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "TRELLIS_RAMW")


def estimate(value):
    return "-" if value is None else "%d" % value


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    design = json.load(open(sys.argv[1]))
    cells = next(iter(design["modules"].values()))["cells"]
    counts = {unit: dict.fromkeys(KINDS, 0) for unit, _, _, _ in UNITS}
    for name, cell in cells.items():
        if cell["type"] not in KINDS:
            continue
        for unit, pattern, _, _ in UNITS:
            if re.search(pattern, name):
                counts[unit][cell["type"]] += 1
                break
    print("%-44s %8s %8s %8s %6s %6s %6s" % ("unit", "COMB", "LUT est", "FF", "RAM", "RAM est",
                                              "RAMW"))
    total = dict.fromkeys(KINDS, 0)
    for unit, _, lut_estimate, ram_estimate in UNITS:
        row = counts[unit]
        for kind in KINDS:
            total[kind] += row[kind]
        print("%-44s %8d %8s %8d %6d %6s %6d" % (unit, row["TRELLIS_COMB"], estimate(lut_estimate),
                                                 row["TRELLIS_FF"], row["DP16KD"],
                                                 estimate(ram_estimate), row["TRELLIS_RAMW"]))
    print("%-44s %8d %8d %8d %6d %6d %6d" % ("total", total["TRELLIS_COMB"], 53500,
                                             total["TRELLIS_FF"], total["DP16KD"], 124,
                                             total["TRELLIS_RAMW"]))
    if total["TRELLIS_COMB"] == 0:
        sys.exit("unit_usage: no logic cells found")


if __name__ == "__main__":
    main()
