#!/usr/bin/python3
# ============================================================================
# check_io_registers.py : I/O register use of a packed or routed netlist
# ============================================================================
"""Usage: check_io_registers.py NETLIST_JSON"""

import json
import re
import sys
from collections import defaultdict

# ----------------------------------------------------------------------------
# Pins and the registers each must use
# ----------------------------------------------------------------------------
# in, out and enable are IREG_OREG flops, ddr is the ODDRX1F of a forwarded
# clock and gearing the IDDRX2F of an LVDS pair. direct is a pad without an
# output register, driven by one LUT whose inputs are all flops, the usb_txe_n
# input register among them.
PINS = [
    ("SDRAM",  "sdram_clk",   1,  ("ddr",)),
    ("SDRAM",  "sdram_cke",   1,  ("out",)),
    ("SDRAM",  "sdram_cs_n",  1,  ("out",)),
    ("SDRAM",  "sdram_ras_n", 1,  ("out",)),
    ("SDRAM",  "sdram_cas_n", 1,  ("out",)),
    ("SDRAM",  "sdram_we_n",  1,  ("out",)),
    ("SDRAM",  "sdram_ba",    2,  ("out",)),
    ("SDRAM",  "sdram_a",     13, ("out",)),
    ("SDRAM",  "sdram_dqm",   4,  ("out",)),
    ("SDRAM",  "sdram_dq",    32, ("in", "out", "enable")),
    ("bridge", "usb_rd_n",    1,  ("out",)),
    ("bridge", "usb_wr_n",    1,  ("direct",)),
    ("bridge", "usb_oe_n",    1,  ("out",)),
    ("bridge", "usb_rxf_n",   1,  ("in",)),
    ("bridge", "usb_txe_n",   1,  ("in",)),
    ("bridge", "usb_data",    16, ("in", "direct", "enable")),
    ("bridge", "usb_be",      2,  ("in", "out", "enable")),
    ("LVDS",   "grp_data_p",  32, ("gearing",)),
]
KINDS = ("in", "out", "enable", "ddr", "gearing", "direct")

# Input register that must feed the LUT of every direct pin
DIRECT_FLAG = "usb_txe_n"

LUT_INPUTS = ("A", "B", "C", "D")

# Interfaces whose I/O registers must all run on one clock net
ONE_CLOCK = ("SDRAM", "bridge")

IOLOGIC_TYPES = ("IOLOGIC", "SIOLOGIC")


def fail(message):
    print(f"check_io_registers: FAIL {message}")
    return 1


def top_module(netlist):
    tops = [name for name, module in netlist.get("modules", {}).items()
            if str(module.get("attributes", {}).get("top", "0")).strip("0") != ""]
    if len(tops) != 1:
        raise ValueError(f"expected one top module, found {tops or 'none'}")
    return netlist["modules"][tops[0]]


def net_name(aliases):
    plain = sorted(name for name in aliases if not name.startswith("$"))
    if plain:
        return plain[0]
    return re.sub(r"^\$glbnet\$", "", aliases[0]) if aliases else "?"


def bits(cell, port):
    return [bit for bit in cell.get("connections", {}).get(port, []) if isinstance(bit, int)]


def one_bit(cell, port):
    connected = bits(cell, port)
    return connected[0] if len(connected) == 1 else None


# ----------------------------------------------------------------------------
# Direct pins
# ----------------------------------------------------------------------------
def is_constant(cell):
    return cell["type"] == "TRELLIS_COMB" and not any(bits(cell, port) for port in LUT_INPUTS)


def net_drivers(cells):
    """Cell and port that drive each net bit."""
    drivers = {}
    for name, cell in cells.items():
        for port, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                for bit in bits(cell, port):
                    drivers[bit] = (name, port)
    return drivers


def input_register(cells, pad):
    """Name of the IOLOGIC that reads the pad cell's input buffer, or None."""
    pad_bit = one_bit(pad, "O")
    if pad_bit is None:
        return None
    return next((name for name, cell in cells.items()
                 if cell["type"] in IOLOGIC_TYPES and one_bit(cell, "PADDI") == pad_bit), None)


def lut_sources(lut, drivers):
    """Input, driving cell and its port for each connected input of a LUT."""
    for port in LUT_INPUTS:
        if bits(lut, port):
            source, source_port = drivers.get(one_bit(lut, port), (None, None))
            yield port, source, source_port


def direct_faults(pio, cells, drivers, flag_register):
    """Faults of a pad driven by one LUT of flops, and the clocks of those flops."""
    faults = []
    clocks = set()
    if pio.get("parameters", {}).get("DATAMUX_OREG") == "IOLDO" or bits(pio, "IOLDO"):
        return ["output register in the I/O cell, not one LUT"], clocks
    bit = one_bit(pio, "I")
    name, port = drivers.get(bit, (None, None)) if bit is not None else (None, None)
    if name is None:
        return ["pad output has no driver"], clocks
    lut = cells[name]
    if lut["type"] != "TRELLIS_COMB" or lut.get("parameters", {}).get("MODE", "LOGIC") != "LOGIC":
        return [f"pad output driven by {lut['type']} {name}, not one LUT"], clocks
    if port != "F":
        return [f"pad output driven by {name}/{port}, a LUT and a mux"], clocks

    # Every LUT input from a flop
    flag_seen = False
    for lut_port, direction in lut.get("port_directions", {}).items():
        if direction == "input" and bits(lut, lut_port) and lut_port not in LUT_INPUTS:
            faults.append(f"its LUT {name} uses input {lut_port}")
    for lut_port, source, source_port in lut_sources(lut, drivers):
        if source is None:
            faults.append(f"LUT input {lut_port} has no driver")
            continue
        cell = cells[source]
        if is_constant(cell):
            continue
        if cell["type"] == "TRELLIS_FF" and source_port == "Q":
            clock = one_bit(cell, "CLK")
        elif cell["type"] in IOLOGIC_TYPES and source_port == "INFF":
            clock = one_bit(cell, "CLK")
            flag_seen |= source == flag_register
        elif cell["type"] == "TRELLIS_COMB":
            faults.append(f"LUT input {lut_port} comes from another LUT ({source}), two LUTs deep")
            continue
        else:
            faults.append(f"LUT input {lut_port} comes from {cell['type']} {source}/{source_port}, "
                          "not a flop")
            continue
        if clock is None:
            faults.append(f"flop {source} has no clock")
        else:
            clocks.add(clock)
    if not flag_seen:
        faults.append(f"{DIRECT_FLAG} input register is not an input of its LUT {name}")
    return faults, clocks


# ----------------------------------------------------------------------------
# Register checks of one pin
# ----------------------------------------------------------------------------
def pin_faults(kinds, pio, cells, iologic_by_port, loads, drivers, flag_register):
    """Faults of one pad against its register kinds, the kinds in place and their clocks."""
    faults = []
    present = []
    clocks = set()
    params = pio.get("parameters", {})

    def iologic(port_of_iologic, pio_port):
        bit = one_bit(pio, pio_port)
        return cells.get(iologic_by_port.get((port_of_iologic, bit))) if bit is not None else None

    def clock_of(cell, kind):
        present.append(kind)
        bit = one_bit(cell, "CLK")
        if bit is None:
            faults.append("its I/O register has no clock")
        else:
            clocks.add(bit)

    for kind in kinds:
        if kind == "out":
            cell = iologic("IOLDO", "IOLDO")
            ok = (cell is not None and params.get("DATAMUX_OREG") == "IOLDO"
                  and cell["parameters"].get("OUTREG.OUTREGMODE") == "FF"
                  and one_bit(cell, "TXDATA0") is not None)
            if not ok:
                faults.append("output register in the fabric")
            else:
                clock_of(cell, kind)
        elif kind == "enable":
            cell = iologic("IOLTO", "IOLTO")
            ok = (cell is not None and params.get("TRIMUX_TSREG") == "IOLTO"
                  and cell["parameters"].get("TSREG.OUTREGMODE") == "FF"
                  and one_bit(cell, "TSDATA0") is not None)
            if not ok:
                faults.append("output enable register in the fabric")
            else:
                clock_of(cell, kind)
        elif kind == "ddr":
            cell = iologic("IOLDO", "IOLDO")
            ok = (cell is not None and params.get("DATAMUX_ODDR") == "IOLDO"
                  and cell["parameters"].get("MODE") == "IDDRX1_ODDRX1")
            if not ok:
                faults.append("output DDR register in the fabric")
            else:
                clock_of(cell, kind)
        elif kind in ("in", "gearing"):
            cell = iologic("PADDI", "O")
            pad_bit = one_bit(pio, "O")
            fabric = [name for name, port in loads.get(pad_bit, [])
                      if cells[name]["type"] not in IOLOGIC_TYPES] if pad_bit is not None else []
            if kind == "in":
                ok = (cell is not None and cell["parameters"].get("FF.INREGMODE") == "FF"
                      and one_bit(cell, "INFF") is not None and not fabric)
                label = "input register in the fabric"
            else:
                ok = cell is not None and cell["parameters"].get("MODE") == "IDDRXN" and not fabric
                label = "input gearing in the fabric"
            if not ok:
                faults.append(label + (f" (pad read by {fabric[0]})" if fabric else ""))
            elif kind == "in":
                clock_of(cell, kind)
            else:
                present.append(kind)
        elif kind == "direct":
            direct, used = direct_faults(pio, cells, drivers, flag_register)
            faults += direct
            if not direct:
                present.append(kind)
                clocks |= used
    return faults, present, clocks


def main():
    if len(sys.argv) != 2:
        print(__doc__, file=sys.stderr)
        return 2
    path = sys.argv[1]
    try:
        with open(path) as handle:
            module = top_module(json.load(handle))
        cells = module["cells"]
        netnames = module["netnames"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        return fail(f"cannot read {path}: {error}")

    # Net names, loads and IOLOGIC ports by net
    names = defaultdict(list)
    for name, net in netnames.items():
        for bit in net.get("bits", []):
            if isinstance(bit, int):
                names[bit].append(name)
    loads = defaultdict(list)
    drivers = net_drivers(cells)
    iologic_by_port = {}
    for name, cell in cells.items():
        directions = cell.get("port_directions", {})
        for port in cell.get("connections", {}):
            for bit in bits(cell, port):
                if directions.get(port) == "input":
                    loads[bit].append((name, port))
                if cell["type"] in IOLOGIC_TYPES:
                    iologic_by_port[(port, bit)] = name

    # Pads by pin name
    pads = {}
    for name, cell in cells.items():
        if cell["type"] == "TRELLIS_IO":
            pad_bit = one_bit(cell, "B")
            for net in names.get(pad_bit, []):
                pads[net] = cell
    if not pads:
        return fail(f"no TRELLIS_IO pads in {path}")

    # Input register of the flag that the direct pins must use
    flag_register = input_register(cells, pads[DIRECT_FLAG]) if DIRECT_FLAG in pads else None

    # Every pin of the table
    errors = []
    rows = []
    registers = defaultdict(lambda: defaultdict(int))
    clocks = defaultdict(set)
    for interface, port, width, kinds in PINS:
        pins = [port] if width == 1 else [f"{port}[{index}]" for index in range(width)]
        good = 0
        for pin in pins:
            pio = pads.get(pin)
            if pio is None:
                errors.append(f"{pin}: no pad in the netlist")
                continue
            faults, present, used = pin_faults(kinds, pio, cells, iologic_by_port, loads,
                                               drivers, flag_register)
            clocks[interface] |= used
            for kind in present:
                registers[interface][kind] += 1
            for fault in faults:
                errors.append(f"{pin}: {fault}")
            if not faults:
                good += 1
        rows.append((interface, port, width, " ".join(kinds), good))

    for interface in ONE_CLOCK:
        if len(clocks[interface]) > 1:
            listed = ", ".join(sorted(names[bit][0] if names[bit] else str(bit) for bit in clocks[interface]))
            errors.append(f"{interface}: I/O registers on {len(clocks[interface])} clocks ({listed})")

    # Report
    print(f"{'interface':<10}{'port':<14}{'pins':>5}  {'registers':<18}{'as required':>11}")
    for interface, port, width, kinds, good in rows:
        print(f"{interface:<10}{port:<14}{width:>5}  {kinds:<18}{good:>11}")
    print()
    print(f"{'interface':<10}" + "".join(f"{kind:>9}" for kind in KINDS) + f"{'registers':>10}  clock")
    for interface in dict.fromkeys(row[0] for row in rows):
        counts = [registers[interface][kind] for kind in KINDS]
        clock = ", ".join(sorted(net_name(names[bit]) for bit in clocks[interface])) or "-"
        total = sum(registers[interface][kind] for kind in KINDS if kind != "direct")
        print(f"{interface:<10}" + "".join(f"{count:>9}" for count in counts) + f"{total:>10}  {clock}")

    for error in errors:
        print(f"check_io_registers: {error}")
    if errors:
        return fail(f"{len(errors)} pin faults in {path}")
    print(f"check_io_registers: PASS every pin of the table is built as required in {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
