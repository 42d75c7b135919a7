#!/usr/bin/python3
# ============================================================================
# io_delays.py : routed delays of the pin paths from nextpnr's SDF
# ============================================================================
"""Usage: io_delays.py ROUTED_JSON ROUTED_SDF"""

import json
import re
import sys
from collections import defaultdict

from check_io_registers import PINS, top_module

# Clock pins and the interface whose registers they clock
CLOCK_PINS = [
    ("SDRAM",  "ref_clk_25", 1),
    ("bridge", "usb_clk",    1),
    ("LVDS",   "grp_clk_p",  4),
]

# Clock cells whose every routed connection is listed
CLOCK_TYPES = ("EHXPLLL", "ECLKSYNCB", "CLKDIVF", "TRELLIS_ECLKBUF")

INTERCONNECT = re.compile(r"\(INTERCONNECT (\S+) (\S+) \((\d+):(\d+):(\d+)\) \((\d+):(\d+):(\d+)\)\)")


def split_pin(text):
    """Instance and port of an SDF pin reference, escapes removed."""
    instance, _, port = text.rpartition("/")
    return re.sub(r"\\(.)", r"\1", instance), port


def main():
    if len(sys.argv) != 3:
        print(__doc__, file=sys.stderr)
        return 2
    netlist_path, sdf_path = sys.argv[1:]
    try:
        with open(netlist_path) as handle:
            module = top_module(json.load(handle))
        with open(sdf_path) as handle:
            sdf = handle.read()
        cells = module["cells"]
        netnames = module["netnames"]
    except (OSError, ValueError, KeyError) as error:
        print(f"io_delays: FAIL cannot read {netlist_path} or {sdf_path}: {error}")
        return 1

    # Interface of every pad and of the IOLOGIC beside it
    interface_of_pin = {}
    for interface, port, width, _ in PINS + [row + (None,) for row in CLOCK_PINS]:
        for index in range(width):
            interface_of_pin[port if width == 1 else f"{port}[{index}]"] = interface
    names = defaultdict(list)
    for name, net in netnames.items():
        for bit in net.get("bits", []):
            names[bit].append(name)
    interface_of_cell = {}
    for name, cell in cells.items():
        if cell["type"] != "TRELLIS_IO":
            continue
        pad = cell["connections"].get("B", [None])[0]
        for net in names.get(pad, []):
            if net in interface_of_pin:
                interface_of_cell[name] = interface_of_pin[net]
                interface_of_cell[name + "$IOL"] = interface_of_pin[net]

    # Interconnect delays that start or end at those cells or at a clock cell
    paths = defaultdict(lambda: [0, None, None])
    for match in INTERCONNECT.finditer(sdf):
        source, sink = split_pin(match.group(1)), split_pin(match.group(2))
        low = min(int(match.group(3)), int(match.group(6)))
        high = max(int(match.group(5)), int(match.group(8)))
        interface = interface_of_cell.get(source[0]) or interface_of_cell.get(sink[0])
        if interface is None and (cells.get(source[0], {}).get("type") in CLOCK_TYPES
                                  or cells.get(sink[0], {}).get("type") in CLOCK_TYPES):
            interface = "clocks"
        if interface is None:
            continue
        key = (interface,
               f"{cells.get(source[0], {}).get('type', '?')}.{source[1]}",
               f"{cells.get(sink[0], {}).get('type', '?')}.{sink[1]}")
        entry = paths[key]
        entry[0] += 1
        entry[1] = low if entry[1] is None else min(entry[1], low)
        entry[2] = high if entry[2] is None else max(entry[2], high)
    if not paths:
        print(f"io_delays: FAIL no pin path found in {sdf_path}")
        return 1

    print(f"{'interface':<10}{'from':<22}{'to':<22}{'nets':>6}{'min ns':>9}{'max ns':>9}")
    for (interface, source, sink), (count, low, high) in sorted(paths.items()):
        print(f"{interface:<10}{source:<22}{sink:<22}{count:>6}{low / 1000:>9.3f}{high / 1000:>9.3f}")
    print(f"io_delays: {len(paths)} path kinds from {sdf_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
