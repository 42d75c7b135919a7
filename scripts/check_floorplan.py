#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : floorplan sites and regions on the routed design
# ============================================================================
"""Usage: check_floorplan.py ROUTED_JSON RECORD_JSON

RECORD_JSON is the record that scripts/floorplan.py wrote for the same run. Every
RAM that the floorplan bound must sit at its recorded site, the trace blocks in the
floorplan's rows and each elastic buffer RAM in its group's row, on its group's side.
Every logic cell of the bridge region must lie inside it and every other logic cell
outside it.
"""

import ast
import json
import re
import sys
from pathlib import Path

FLOORPLAN = Path(__file__).with_name("floorplan.py")
SETTINGS = ("TRACE_RAM_NAME", "TRACE_BLOCKS", "TRACE_ROWS", "BUFFER_RAM_NAME", "BUFFER_ROWS",
            "LANES_PER_GROUP", "BRIDGE_NAMES", "BRIDGE_REGION", "LOGIC_TYPES")
SITE = re.compile(r"^X(\d+)/Y(\d+)/")
LISTED = 20


def settings():
    values = {}
    for node in ast.parse(FLOORPLAN.read_text()).body:
        if isinstance(node, ast.Assign) and len(node.targets) == 1:
            name = getattr(node.targets[0], "id", None)
            if name in SETTINGS:
                values[name] = ast.literal_eval(node.value)
    missing = set(SETTINGS) - set(values)
    if missing:
        sys.exit(f"check_floorplan: {FLOORPLAN} lacks {', '.join(sorted(missing))}")
    return values


def read_json(path, what):
    try:
        with open(path) as stream:
            return json.load(stream)
    except (OSError, ValueError) as error:
        sys.exit(f"check_floorplan: cannot read {what} {path}: {error}")


def location(cell):
    site = SITE.match(cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
    return (int(site[1]), int(site[2])) if site else None


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    plan = settings()

    design = read_json(sys.argv[1], "routed design")
    try:
        modules = list(design["modules"].values())
        if len(modules) != 1:
            raise ValueError(f"{len(modules)} modules, expected one top module")
        cells = modules[0]["cells"]
    except (AttributeError, KeyError, TypeError, ValueError) as error:
        sys.exit(f"check_floorplan: cannot read routed design {sys.argv[1]}: {error}")

    record = read_json(sys.argv[2], "floorplan record")
    try:
        sites = dict(record["sites"])
        region = tuple(record["bridge_region"])
        bridge_cells = set(record["bridge_cells"])
    except (KeyError, TypeError, ValueError) as error:
        sys.exit(f"check_floorplan: cannot read floorplan record {sys.argv[2]}: lacks {error}")
    if region != tuple(plan["BRIDGE_REGION"]):
        sys.exit(f"check_floorplan: the record's bridge region {region} is not the floorplan's "
                 f"{tuple(plan['BRIDGE_REGION'])}")

    failures = []

    # Trace buffer blocks
    first_column = dict(plan["TRACE_ROWS"])
    trace_name = re.compile(plan["TRACE_RAM_NAME"])
    trace = sorted(name for name in cells if trace_name.match(name))
    for name in trace:
        place = location(cells[name])
        if place is None or place[1] not in first_column or place[0] < first_column[place[1]]:
            failures.append(f"outside the floorplan: {name} at "
                            f"{cells[name].get('attributes', {}).get('NEXTPNR_BEL', 'no site')}")
    if len(trace) != plan["TRACE_BLOCKS"]:
        failures.append(f"{len(trace)} trace buffer blocks, not {plan['TRACE_BLOCKS']}")

    # Elastic buffer RAMs
    buffer_name = re.compile(plan["BUFFER_RAM_NAME"])
    buffers = {}
    for name in cells:
        match = buffer_name.match(name)
        if match:
            buffers[int(match[1])] = name
    lanes = len(plan["BUFFER_ROWS"]) * plan["LANES_PER_GROUP"]
    if sorted(buffers) != list(range(lanes)):
        failures.append(f"{len(buffers)} elastic buffer RAMs, not {lanes}")
    columns = {}
    for lane, name in sorted(buffers.items()):
        row, side = plan["BUFFER_ROWS"][lane // plan["LANES_PER_GROUP"]]
        place = location(cells[name])
        if place is None or place[1] != row:
            failures.append(f"outside its group's row Y{row}: {name} at {place}")
            continue
        columns.setdefault((row, side), []).append(place[0])
    for (row, side), xs in columns.items():
        others = columns.get((row, "right" if side == "left" else "left"), [])
        if others and (max(xs) >= min(others) if side == "left" else min(xs) <= max(others)):
            failures.append(f"row Y{row}: the {side} groups' buffers are not on the {side}")

    # Bound sites
    for name, bel in sorted(sites.items()):
        placed = cells.get(name, {}).get("attributes", {}).get("NEXTPNR_BEL")
        if placed != bel:
            failures.append(f"off its bound site {bel}: {name} at {placed or 'no site'}")
    for name in trace + list(buffers.values()):
        if name not in sites:
            failures.append(f"not bound by the floorplan: {name}")

    # Bridge region, kept for the bridge adapter alone
    x0, y0, x1, y1 = region
    logic = {name: cell for name, cell in cells.items() if cell.get("type") in plan["LOGIC_TYPES"]}
    inside = outside = 0
    for name, cell in sorted(logic.items()):
        place = location(cell)
        within = place is not None and x0 <= place[0] <= x1 and y0 <= place[1] <= y1
        if name in bridge_cells:
            if not within:
                outside += 1
                failures.append(f"outside the bridge region: {name} at {place}")
        elif name.startswith(tuple(plan["BRIDGE_NAMES"])):
            failures.append(f"not constrained to the bridge region: {name}")
        elif within:
            inside += 1
            failures.append(f"inside the bridge region: {name} at {place}")
    missing = bridge_cells - set(logic)
    if missing:
        failures.append(f"{len(missing)} bridge cells of the record are not logic cells of the "
                        f"design, {sorted(missing)[0]} among them")
    if not bridge_cells:
        failures.append("the record has no bridge adapter cell")

    for failure in failures[:LISTED]:
        print(f"check_floorplan: {failure}")
    if len(failures) > LISTED:
        print(f"check_floorplan: {len(failures) - LISTED} more failures")
    print(f"check_floorplan: {len(trace)} trace buffer blocks and {len(buffers)} elastic buffer "
          f"RAMs, {len(sites)} bound sites")
    print(f"check_floorplan: {len(bridge_cells)} bridge cells, {outside} outside "
          f"X{x0}-{x1} Y{y0}-{y1}; {len(logic) - len(bridge_cells & set(logic))} other logic "
          f"cells, {inside} inside")
    if failures:
        sys.exit(f"check_floorplan: FAIL {len(failures)} failure{'s' if len(failures) > 1 else ''} "
                 f"in {sys.argv[1]}")
    print(f"check_floorplan: PASS every bound RAM at its site and the bridge region kept "
          f"in {sys.argv[1]}")


if __name__ == "__main__":
    main()
