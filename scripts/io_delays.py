#!/usr/bin/python3
# ============================================================================
# io_delays.py : routed delays of the pin paths from nextpnr's SDF
# ============================================================================
"""Usage: io_delays.py ROUTED_JSON ROUTED_SDF"""

import json
import re
import sys
from collections import defaultdict

from check_io_registers import (DIRECT_FLAG, PINS, input_register, is_constant, lut_sources, net_drivers,
                                one_bit, top_module)

# Clock pins and the interface whose registers they clock
CLOCK_PINS = [
    ("SDRAM",  "ref_clk_25", 1),
    ("bridge", "usb_clk",    1),
    ("LVDS",   "grp_clk_p",  4),
]

# Clock cells whose every routed connection is listed
CLOCK_TYPES = ("EHXPLLL", "ECLKSYNCB", "CLKDIVF", "TRELLIS_ECLKBUF")

INTERCONNECT = re.compile(r"\(INTERCONNECT (\S+) (\S+) \((\d+):(\d+):(\d+)\) \((\d+):(\d+):(\d+)\)\)")
CELL_DELAY = re.compile(r"\(INSTANCE ([^)\n]*)\)|"
                        r"\(IOPATH (\S+) (\S+) \((\d+):(\d+):(\d+)\) \((\d+):(\d+):(\d+)\)\)")

# ----------------------------------------------------------------------------
# Budget of the direct bridge pins, ns
# ----------------------------------------------------------------------------
# Board figures (A) are the bridge budget's assumed ones, and the host clock
# at the I/O registers is taken behind the usb_clk pin as in that budget.
PERIOD         = 10.0
BRIDGE_SETUP   = 1.0     # (A)
BRIDGE_HOLD    = 0.0     # (A)
PCB_FLIGHT     = 0.5     # (A)
CLOCK_EARLIEST = 0.625
CLOCK_LATEST   = 1.784

# nextpnr writes no pad delay into the SDF, so the PIO output buffer (PADDO
# to PAD) comes from the Trellis timing database, speed grade 8.
OUTPUT_BUFFER = {"LVCMOS33": (1.819, 2.193)}

# nextpnr writes a fixed 0.500 ns for every IOLOGIC clock to output. The
# database gives 0.364 ns for the input register, so the earliest path takes
# the lower figure.
IREG_CLOCK_TO_OUTPUT = 0.364


def split_pin(text):
    """Instance and port of an SDF pin reference, escapes removed."""
    instance, _, port = text.rpartition("/")
    return unescape(instance), port


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def spread(match, first):
    """Least and greatest of the rise and fall triples of an SDF delay, in ps."""
    values = [int(match.group(first + index)) for index in range(6)]
    return min(values[0], values[3]), max(values[2], values[5])


# ----------------------------------------------------------------------------
# Direct bridge pins
# ----------------------------------------------------------------------------
def direct_pins():
    for _, port, width, kinds in PINS:
        if "direct" in kinds:
            yield from ([port] if width == 1 else [f"{port}[{index}]" for index in range(width)])


def direct_paths(cells, pads, drivers):
    """Pad, LUT and LUT inputs of every direct pin, the flag register and the faults found."""
    faults = []
    flag_register = None
    if DIRECT_FLAG not in pads:
        faults.append(f"{DIRECT_FLAG}: no pad in the netlist")
    else:
        flag_register = input_register(cells, cells[pads[DIRECT_FLAG]])
        if flag_register is None:
            faults.append(f"{DIRECT_FLAG}: no input register at its pad")

    pins = []
    for pin in direct_pins():
        if pin not in pads:
            faults.append(f"{pin}: no pad in the netlist")
            continue
        pad = cells[pads[pin]]
        lut, port = drivers.get(one_bit(pad, "I"), (None, None))
        if lut is None or cells[lut]["type"] != "TRELLIS_COMB" or port != "F":
            faults.append(f"{pin}: pad output not driven by one LUT")
            continue
        sources = []
        for lut_port, source, source_port in lut_sources(cells[lut], drivers):
            if source is None or is_constant(cells[source]):
                continue
            if source_port not in ("Q", "INFF"):
                faults.append(f"{pin}: LUT input {lut_port} comes from {source}/{source_port}, not a flop")
            sources.append((lut_port, source, source_port))
        if flag_register not in [source for _, source, _ in sources]:
            faults.append(f"{pin}: {DIRECT_FLAG} input register is not an input of {lut}")
        io_type = pad.get("attributes", {}).get("IO_TYPE")
        if io_type not in OUTPUT_BUFFER:
            faults.append(f"{pin}: no output buffer figure for IO_TYPE {io_type}")
            continue
        pins.append((pin, pads[pin], lut, sources, OUTPUT_BUFFER[io_type]))
    return pins, flag_register, faults


def location(cell):
    return cell.get("attributes", {}).get("NEXTPNR_BEL", "unplaced")


def direct_report(cells, pads, drivers, wires, cell_delays):
    """Print the paths and the budget of the direct pins and return the failures."""
    pins, flag_register, failures = direct_paths(cells, pads, drivers)

    # Every step of every path, from the SDF
    labels = ("clock to output", "connection to the LUT", "LUT", "connection to the pad")
    rows = []
    for pin, pad, lut, sources, buffer in pins:
        paths = []
        for lut_port, source, source_port in sources:
            steps = [cell_delays.get((source, "CLK", source_port)),
                     wires.get((source, source_port, lut, lut_port)),
                     cell_delays.get((lut, lut_port, "F")),
                     wires.get((lut, "F", pad, "I"))]
            missing = [label for label, step in zip(labels, steps) if step is None]
            if missing:
                failures.append(f"{pin}: no SDF delay for the {', '.join(missing)} from {source}")
                continue
            steps = [(low / 1000, high / 1000) for low, high in steps]
            if source == flag_register:
                steps[0] = (min(steps[0][0], IREG_CLOCK_TO_OUTPUT), steps[0][1])
            paths.append((source, steps + [buffer]))
        if paths and len(paths) == len(sources):
            rows.append((pin, lut, paths))

    def total(steps, corner):
        return sum(step[corner] for step in steps)

    # Paths from the flag register and from the slowest other flop
    print()
    print(f"{'direct pin':<14}{'from':<11}" + "".join(f"{label:>14}" for label in
          ("clock to Q", "to LUT", "LUT", "to pad", "buffer", "path")))
    for pin, _, paths in rows:
        shown = [("txe_n reg", steps) for source, steps in paths if source == flag_register]
        slots = [steps for source, steps in paths if source != flag_register]
        if slots:
            shown.append(("slot flop", max(slots, key=lambda steps: total(steps, 1))))
        for label, steps in shown:
            figures = steps + [(total(steps, 0), total(steps, 1))]
            print(f"{pin:<14}{label:<11}" + "".join(f"{low:>7.3f}-{high:<6.3f}" for low, high in figures))

    # Budget against the bridge's setup and hold
    print()
    print(f"{'direct pin':<14}{'latest':>8}{'needed':>8}{'setup margin':>14}{'earliest':>10}"
          f"{'hold margin':>13}  LUT site")
    worst = None
    for pin, lut, paths in rows:
        latest = CLOCK_LATEST + max(total(steps, 1) for _, steps in paths) + PCB_FLIGHT
        earliest = CLOCK_EARLIEST + min(total(steps, 0) for _, steps in paths) + PCB_FLIGHT
        needed = PERIOD - BRIDGE_SETUP
        setup_margin = needed - latest
        hold_margin = earliest - BRIDGE_HOLD
        print(f"{pin:<14}{latest:>8.3f}{needed:>8.3f}{setup_margin:>14.3f}{earliest:>10.3f}"
              f"{hold_margin:>13.3f}  {location(cells[lut])}")
        if setup_margin < 0:
            failures.append(f"{pin}: setup margin {setup_margin:.3f} ns at the bridge")
        if hold_margin < 0:
            failures.append(f"{pin}: hold margin {hold_margin:.3f} ns at the bridge")
        if worst is None or setup_margin < worst[1]:
            worst = (pin, setup_margin)
    if flag_register is not None:
        print(f"{DIRECT_FLAG} input register at {location(cells[flag_register])}")
    if worst is not None:
        print(f"io_delays: worst direct pin {worst[0]}, setup margin {worst[1]:.3f} ns")
    return failures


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
    pads = {}
    for name, cell in cells.items():
        if cell["type"] != "TRELLIS_IO":
            continue
        pad = cell["connections"].get("B", [None])[0]
        for net in names.get(pad, []):
            pads[net] = name
            if net in interface_of_pin:
                interface_of_cell[name] = interface_of_pin[net]
                interface_of_cell[name + "$IOL"] = interface_of_pin[net]

    drivers = net_drivers(cells)

    # Interconnect delays that start or end at those cells or at a clock cell
    paths = defaultdict(lambda: [0, None, None])
    wires = {}
    for match in INTERCONNECT.finditer(sdf):
        source, sink = split_pin(match.group(1)), split_pin(match.group(2))
        low, high = spread(match, 3)
        wires[source + sink] = (low, high)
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

    # Cell delays, by instance
    cell_delays = {}
    instance = None
    for match in CELL_DELAY.finditer(sdf):
        if match.group(1) is not None:
            instance = unescape(match.group(1).strip())
        else:
            cell_delays[(instance, match.group(2), match.group(3))] = spread(match, 4)

    print(f"{'interface':<10}{'from':<22}{'to':<22}{'nets':>6}{'min ns':>9}{'max ns':>9}")
    for (interface, source, sink), (count, low, high) in sorted(paths.items()):
        print(f"{interface:<10}{source:<22}{sink:<22}{count:>6}{low / 1000:>9.3f}{high / 1000:>9.3f}")
    print(f"io_delays: {len(paths)} path kinds from {sdf_path}")

    failures = direct_report(cells, pads, drivers, wires, cell_delays)
    for failure in failures:
        print(f"io_delays: FAIL {failure}")
    if failures:
        return 1
    print("io_delays: PASS every direct pin meets the bridge's setup and hold")
    return 0


if __name__ == "__main__":
    sys.exit(main())
