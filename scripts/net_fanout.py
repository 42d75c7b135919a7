#!/usr/bin/env python3
# ============================================================================
# net_fanout.py : largest nets of a synthesized netlist by load count
# ============================================================================
"""Usage: net_fanout.py NETLIST_JSON [COUNT]

Counts the cell inputs on every net of the top module and lists the largest nets
with the cell pins they reach. Clock nets are listed too.
"""

import collections
import json
import sys


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    count = int(sys.argv[2]) if len(sys.argv) == 3 else 20
    modules = json.load(open(sys.argv[1]))["modules"]
    tops = [module for module in modules.values()
            if int(str(module.get("attributes", {}).get("top", "0")), 2)]
    if len(tops) != 1:
        sys.exit(f"net_fanout: {len(tops)} top modules in {sys.argv[1]}")
    module = tops[0]

    # Shortest name of each net bit
    names = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int) and (bit not in names or len(name) < len(names[bit])):
                names[bit] = name

    loads = collections.Counter()
    pins = collections.defaultdict(collections.Counter)
    for cell in module["cells"].values():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) != "input":
                continue
            for bit in bits:
                if isinstance(bit, int):
                    loads[bit] += 1
                    pins[bit][f"{cell['type']}.{port}"] += 1

    for bit, total in loads.most_common(count):
        reached = ", ".join(f"{pin} {number}" for pin, number in pins[bit].most_common(2))
        print(f"{total:>7}  {names.get(bit, '?')}  ({reached})")


if __name__ == "__main__":
    main()
