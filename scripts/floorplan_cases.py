#!/usr/bin/env python3
# ============================================================================
# floorplan_cases.py : small routed designs for the floorplan check
# ============================================================================
"""Usage: floorplan_cases.py ROUTED_JSON RECORD_JSON OUTDIR

Writes a good case and its record, and one bad case per fault, from a routed run
and its floorplan record. Each case keeps the bound RAMs with their sites, four
bridge cells inside the region and four other logic cells outside it.
"""

import json
import re
import sys
from pathlib import Path

CREATOR = "scripts/floorplan_cases.py"
SITE = re.compile(r"^X(\d+)/Y(\d+)/")
KEPT = 4


def placed(cell):
    return cell["attributes"]["NEXTPNR_BEL"]


def inside(bel, region):
    x, y = map(int, SITE.match(bel).groups())
    return region[0] <= x <= region[2] and region[1] <= y <= region[3]


def write_case(path, cells):
    lines = [f"  {json.dumps(name)}: {json.dumps(cell)}" for name, cell in sorted(cells.items())]
    path.write_text(f'{{"creator": "{CREATOR}", "modules": {{"top": {{"cells": {{\n'
                    + ",\n".join(lines) + "\n}}}}\n")


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    routed = next(iter(json.load(open(sys.argv[1]))["modules"].values()))["cells"]
    record = json.load(open(sys.argv[2]))
    outdir = Path(sys.argv[3])
    region = record["bridge_region"]

    def slim(name):
        return {"type": routed[name]["type"], "attributes": {"NEXTPNR_BEL": placed(routed[name])}}

    # Good case
    cells = {name: slim(name) for name in record["sites"]}
    bridge = [name for name in record["bridge_cells"]
              if name.startswith("u_bridge.") and inside(placed(routed[name]), region)][:KEPT]
    others = [name for name, cell in sorted(routed.items())
              if cell["type"] == "TRELLIS_COMB" and name.startswith("u_core.")
              and not inside(placed(cell), region)][:KEPT]
    if len(bridge) < KEPT or len(others) < KEPT:
        sys.exit("floorplan_cases: the run has too few bridge cells in the region")
    for name in bridge + others:
        cells[name] = slim(name)
    write_case(outdir / "floorplan_good_routed.json", cells)
    (outdir / "floorplan_record.json").write_text(json.dumps(
        {"creator": CREATOR, "sites": record["sites"], "bridge_region": region,
         "bridge_cells": bridge}, indent=1) + "\n")

    # One fault each
    def bad(case, name, bel):
        moved = json.loads(json.dumps(cells))
        moved[name]["attributes"]["NEXTPNR_BEL"] = bel
        write_case(outdir / f"floorplan_bad_{case}.json", moved)

    trace = "u_core.u_trace.u_buffer.g_dp16kd.g_block[12].u_ram"
    bad("routed", trace, "X13/Y46/EBR0")
    swapped = json.loads(json.dumps(cells))
    first, second = (f"u_core.u_lane_path.g_lane[{lane}].u_buffer.u_fifo.u_ram.g_pdpw16kd.g_block[0].u_ram"
                     for lane in (0, 1))
    swapped[first]["attributes"], swapped[second]["attributes"] = \
        swapped[second]["attributes"], swapped[first]["attributes"]
    write_case(outdir / "floorplan_bad_buffer.json", swapped)
    bad("bridge", bridge[0], "X80/Y20/SLICEA.K0")
    bad("fabric", others[0], f"X{region[0]}/Y{region[1]}/SLICEA.K0")


if __name__ == "__main__":
    main()
