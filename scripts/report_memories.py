#!/usr/bin/python3
# ============================================================================
# report_memories.py : memory primitives of a synthesized netlist
# ============================================================================

import argparse
import json
import re
import sys
from collections import Counter

MEMORY_TYPES = ("PDPW16KD", "DP16KD", "TRELLIS_DPR16X4", "DPR16X4C", "SPR16X4C")
LANE_PATH = "u_core.u_lane_path."
LANE_PRIMITIVE = "PDPW16KD"

# The wrapper's own hierarchy below the cell_ram_sdp instance
WRAPPER_SUFFIX = re.compile(r"\.g_(?:pdpw16kd|dp16kd|inferred)\.g_block\[\d+\]\.u_ram$|\.g_inferred\..*$")


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def top_module(netlist):
    tops = [name for name, module in netlist.get("modules", {}).items()
            if str(module.get("attributes", {}).get("top", "0")).strip("0") != ""]
    if len(tops) != 1:
        raise ValueError(f"expected one top module, found {tops or 'none'}")
    return tops[0], netlist["modules"][tops[0]]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--lane-memories", type=int, required=True,
                        help="number of lane memories the design must hold")
    args = parser.parse_args()

    try:
        with open(args.netlist) as handle:
            netlist = json.load(handle)
        top, module = top_module(netlist)
    except (OSError, ValueError, KeyError) as error:
        print(f"report_memories: FAIL cannot read {args.netlist}: {error}")
        return 1

    memories = []
    for name, cell in module.get("cells", {}).items():
        kind = cell.get("type", "")
        if kind in MEMORY_TYPES or kind.startswith("$mem"):
            memories.append((name, kind))
    memories.sort(key=lambda item: natural(item[0]))

    errors = []
    lane = [(name, kind) for name, kind in memories if name.startswith(LANE_PATH)]
    for name, kind in lane:
        if kind != LANE_PRIMITIVE:
            errors.append(f"lane memory {name} is {kind}, not {LANE_PRIMITIVE}")
    if len(lane) != args.lane_memories:
        errors.append(f"{len(lane)} lane memories found, {args.lane_memories} expected")

    width = max((len(WRAPPER_SUFFIX.sub("", name)) for name, _ in memories), default=8)
    print(f"{'instance':<{width}}  primitive")
    for name, kind in memories:
        print(f"{WRAPPER_SUFFIX.sub('', name):<{width}}  {kind}")
    totals = Counter(kind for _, kind in memories)
    print("totals: " + ", ".join(f"{kind} {count}" for kind, count in sorted(totals.items())))

    for error in errors:
        print(f"report_memories: {error}")
    if errors:
        print(f"report_memories: FAIL {top} in {args.netlist}")
        return 1
    print(f"report_memories: PASS {len(lane)} lane memories are {LANE_PRIMITIVE}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
