#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : trace buffer blocks on their floorplan sites
# ============================================================================
"""Usage: check_floorplan.py ROUTED_JSON

Every trace buffer block of a routed netlist must sit in a row of the floorplan, at
or right of its first column, and the block count must be the floorplan's. The rows
and the block name are read from scripts/floorplan.py, which nextpnr runs.
"""

import ast
import json
import re
import sys
from pathlib import Path

FLOORPLAN = Path(__file__).with_name("floorplan.py")
SITE = re.compile(r"^X(\d+)/Y(\d+)/")


def settings():
    values = {}
    for node in ast.parse(FLOORPLAN.read_text()).body:
        if isinstance(node, ast.Assign) and len(node.targets) == 1:
            name = getattr(node.targets[0], "id", None)
            if name in ("TRACE_RAM_NAME", "TRACE_BLOCKS", "TRACE_ROWS"):
                values[name] = ast.literal_eval(node.value)
    missing = {"TRACE_RAM_NAME", "TRACE_BLOCKS", "TRACE_ROWS"} - set(values)
    if missing:
        sys.exit(f"check_floorplan: {FLOORPLAN} lacks {', '.join(sorted(missing))}")
    return values


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    plan = settings()
    first_column = dict(plan["TRACE_ROWS"])
    name = re.compile(plan["TRACE_RAM_NAME"])
    try:
        cells = next(iter(json.load(open(sys.argv[1]))["modules"].values()))["cells"]
    except (OSError, ValueError, KeyError, StopIteration) as error:
        sys.exit(f"check_floorplan: cannot read {sys.argv[1]}: {error}")

    blocks = 0
    outside = []
    for cell_name, cell in sorted(cells.items()):
        if not name.match(cell_name):
            continue
        blocks += 1
        site = SITE.match(cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
        x, y = (int(site[1]), int(site[2])) if site else (None, None)
        if y not in first_column or x < first_column[y]:
            outside.append(f"{cell_name} at {site[0] if site else 'no site'}")

    for entry in outside:
        print(f"check_floorplan: outside the floorplan: {entry}")
    print(f"check_floorplan: {blocks} trace buffer blocks, {len(outside)} outside the floorplan")
    if blocks != plan["TRACE_BLOCKS"]:
        sys.exit(f"check_floorplan: {blocks} trace buffer blocks, not {plan['TRACE_BLOCKS']}")
    if outside:
        sys.exit(1)


if __name__ == "__main__":
    main()
