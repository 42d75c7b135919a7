#!/usr/bin/env python3
# ============================================================================
# io_cases.py : hand-built netlists and SDF of the direct bridge pins
# ============================================================================
"""Usage: io_cases.py OUTDIR

Writes the netlist of the 17 direct bridge pins with one SDF within the budget
and two bad ones for io_delays.py, and three bad netlists for
check_io_registers.py. Every cell, net and delay is set here, in the form that
nextpnr writes, and nothing is read from a routed run.
"""

import json
import re
import sys
from pathlib import Path

CREATOR = "scripts/io_cases.py"
TOP = "00000000000000000000000000000001"

# Nets shared by every case
HOST_CLOCK = 2
FLAG_PAD = 20
FLAG_PADDI = 21
FLAG_INFF = 22

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
PIO_PORTS = {"B": "inout", "O": "output", "I": "input", "T": "input", "IOLDO": "input", "IOLTO": "input"}
IOLOGIC_PORTS = {"CLK": "input", "TXDATA0": "input", "TSDATA0": "input", "PADDI": "input",
                 "INFF": "output", "IOLDO": "output", "IOLTO": "output"}
LUT_PORTS = {"A": "input", "B": "input", "C": "input", "D": "input", "F": "output"}
FF_PORTS = {"CLK": "input", "DI": "input", "Q": "output"}

WRITE_INIT = "0000001100110011"
DATA_INIT = "1100101010101010"
AND_INIT = "1000100010001000"


def cell(kind, ports, connections, parameters=None):
    return {"type": kind, "parameters": parameters or {}, "attributes": {},
            "port_directions": dict(ports),
            "connections": {port: [connections[port]] if port in connections else [] for port in ports}}


def pad(direction, connections, **parameters):
    return cell("TRELLIS_IO", PIO_PORTS, connections, {"DIR": direction, **parameters})


def iologic(connections, parameters):
    return cell("SIOLOGIC", IOLOGIC_PORTS, connections, {"MODE": "IREG_OREG", **parameters})


def lut(init, connections):
    return cell("TRELLIS_COMB", LUT_PORTS, connections, {"MODE": "LOGIC", "INITVAL": init})


def flop(data, output):
    return cell("TRELLIS_FF", FF_PORTS, {"CLK": HOST_CLOCK, "DI": data, "Q": output})


def flag_cells():
    return {
        "usb_txe_n$tr_io": pad("INPUT", {"B": FLAG_PAD, "O": FLAG_PADDI}),
        "usb_txe_n$tr_io$IOL": iologic({"CLK": HOST_CLOCK, "PADDI": FLAG_PADDI, "INFF": FLAG_INFF},
                                       {"FF.INREGMODE": "FF"}),
    }


def netlist(description, cells, pins):
    nets = {"host_clk": HOST_CLOCK, "usb_txe_n": FLAG_PAD, **pins}
    return {"creator": f"{CREATOR}: {description}",
            "modules": {"top": {"attributes": {"top": TOP}, "ports": {}, "cells": cells,
                                "netnames": {name: {"bits": [bit]} for name, bit in nets.items()}}}}


# ----------------------------------------------------------------------------
# The 17 direct pins, placed
# ----------------------------------------------------------------------------
def direct_netlist():
    cells = flag_cells()
    sites = {"usb_txe_n$tr_io": "X98/Y0/PIOA", "usb_txe_n$tr_io$IOL": "X98/Y0/SIOLOGICA"}

    cells["u_bridge.a_repeat_TRELLIS_FF_Q"] = flop(23, 24)
    cells["u_bridge.b_go_TRELLIS_FF_Q"] = flop(25, 26)
    cells["usb_wr_n$tr_io"] = pad("OUTPUT", {"B": 30, "I": 31})
    cells["usb_wr_n_LUT4_Z"] = lut(WRITE_INIT, {"B": 24, "C": FLAG_INFF, "D": 26, "F": 31})
    sites.update({"u_bridge.a_repeat_TRELLIS_FF_Q": "X97/Y2/SLICEA.FF0",
                  "u_bridge.b_go_TRELLIS_FF_Q": "X97/Y2/SLICEA.FF1",
                  "usb_wr_n$tr_io": "X96/Y0/PIOA", "usb_wr_n_LUT4_Z": "X97/Y1/SLICEA.K0"})
    pins = {"usb_wr_n": 30}

    # Pin i of usb_data on nets from 100 + 10 i, in column 100 + i
    for index in range(16):
        net = 100 + 10 * index
        column = 100 + index
        pin = f"u_usb_data.g_pin[{index}]"
        cells[f"{pin}.u_pad"] = pad("BIDIR", {"B": net, "I": net + 1})
        cells[f"{pin}.pad_out_LUT4_Z"] = lut(DATA_INIT, {"A": net + 2, "B": net + 3, "C": FLAG_INFF,
                                                         "D": 24, "F": net + 1})
        cells[f"u_bridge.b_word_TRELLIS_FF_Q_{index}"] = flop(net + 4, net + 2)
        cells[f"u_bridge.a_word_TRELLIS_FF_Q_{index}"] = flop(net + 5, net + 3)
        sites.update({f"{pin}.u_pad": f"X{column}/Y0/PIOA",
                      f"{pin}.pad_out_LUT4_Z": f"X{column}/Y1/SLICEA.K0",
                      f"u_bridge.b_word_TRELLIS_FF_Q_{index}": f"X{column}/Y2/SLICEA.FF0",
                      f"u_bridge.a_word_TRELLIS_FF_Q_{index}": f"X{column}/Y2/SLICEA.FF1"})
        pins[f"usb_data[{index}]"] = net

    for name, site in sites.items():
        if cells[name]["type"] == "TRELLIS_IO":
            cells[name]["attributes"]["IO_TYPE"] = "LVCMOS33"
        cells[name]["attributes"]["NEXTPNR_BEL"] = site
    return netlist("the 17 direct bridge pins, each one LUT behind the usb_txe_n input register "
                   "and slot flops", cells, pins)


def write_direct(path, design):
    module = design["modules"]["top"]
    cells = [f"    {json.dumps(name)}: {json.dumps(body)}" for name, body in module["cells"].items()]
    nets = [f"    {json.dumps(name)}: {json.dumps(body)}" for name, body in module["netnames"].items()]
    path.write_text("{\n"
                    f' "creator": {json.dumps(design["creator"])},\n'
                    ' "modules": {\n  "top": {\n'
                    f'   "attributes": {json.dumps(module["attributes"])},\n'
                    '   "ports": {},\n   "cells": {\n' + ",\n".join(cells) + "\n   },\n"
                    '   "netnames": {\n' + ",\n".join(nets) + "\n   }\n  }\n }\n}\n")


# ----------------------------------------------------------------------------
# SDF of the direct pins, ps as min:typ:max
# ----------------------------------------------------------------------------
WIRE_TO_LUT = (420, 610, 800)
WIRE_TO_PAD = (900, 1150, 1400)
SLOW_WIRE_TO_PAD = (5200, 5600, 6000)
FLOP_CLOCK_TO_Q = (329, 362, 395)
LUT_DELAY = (153, 166, 180)

# nextpnr writes this fixed figure for every IOLOGIC clock to output
IOLOGIC_CLOCK_TO_Q = (500, 500, 500)

CLOCK_TO_Q = {"SIOLOGIC": ("CLK", "INFF", IOLOGIC_CLOCK_TO_Q), "TRELLIS_FF": ("CLK", "Q", FLOP_CLOCK_TO_Q)}


def escape(name):
    return re.sub(r"([$\[\]])", r"\\\1", name)


def rise_fall(delay):
    triple = "({}:{}:{})".format(*delay)
    return f"{triple} {triple}"


def write_sdf(path, design, description, slow_lut=None, missing=None):
    cells = design["modules"]["top"]["cells"]
    drivers = {bit: (name, port) for name, body in cells.items()
               for port, direction in body["port_directions"].items() if direction == "output"
               for bit in body["connections"][port]}
    pads = {body["connections"]["I"][0]: name for name, body in cells.items()
            if body["type"] == "TRELLIS_IO" and body["connections"]["I"]}

    # Connections into and out of every LUT
    wires = []
    for name, body in cells.items():
        if body["type"] != "TRELLIS_COMB":
            continue
        for port in ("A", "B", "C", "D"):
            for bit in body["connections"][port]:
                source, source_port = drivers[bit]
                wires.append((f"{escape(source)}/{source_port}", f"{escape(name)}/{port}", WIRE_TO_LUT))
        delay = SLOW_WIRE_TO_PAD if name == slow_lut else WIRE_TO_PAD
        wires.append((f"{escape(name)}/F", f"{escape(pads[body['connections']['F'][0]])}/I", delay))

    lines = ["(DELAYFILE", '  (SDFVERSION "3.0")', '  (DESIGN "top")',
             f'  (PROGRAM "{CREATOR}: {description}")', "  (DIVIDER /)", "  (TIMESCALE 1ps)",
             "  (CELL", '    (CELLTYPE "top")', "    (INSTANCE )", "    (DELAY", "      (ABSOLUTE"]
    lines += [f"        (INTERCONNECT {source} {sink} {rise_fall(delay)})" for source, sink, delay in wires]
    lines += ["      )", "    )", "    )"]

    # Cell delays
    for name, body in cells.items():
        if body["type"] == "TRELLIS_COMB":
            paths = [(port, "F", LUT_DELAY) for port in ("A", "B", "C", "D")
                     if body["connections"][port] and (name, port) != missing]
        elif body["type"] in CLOCK_TO_Q:
            paths = [CLOCK_TO_Q[body["type"]]]
        else:
            paths = []
        lines += ["  (CELL", f'    (CELLTYPE "{body["type"]}")', f"    (INSTANCE {escape(name)})"]
        if paths:
            lines += ["    (DELAY", "      (ABSOLUTE"]
            lines += [f"        (IOPATH {source} {sink} {rise_fall(delay)})"
                      for source, sink, delay in paths]
            lines += ["      )", "    )"]
        lines.append("    )")
    lines.append(")")
    path.write_text("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Bad netlists of the I/O register check
# ----------------------------------------------------------------------------
def deep_netlist():
    cells = flag_cells()
    cells["usb_wr_n$tr_io"] = pad("OUTPUT", {"B": 30, "I": 31})
    cells["usb_wr_n_LUT4_Z"] = lut(WRITE_INIT, {"B": 32, "C": FLAG_INFF, "D": 33, "F": 31})
    cells["u_bridge.a_repeat_TRELLIS_FF_Q"] = flop(34, 32)
    cells["u_bridge.b_go_LUT4_Z"] = lut(AND_INIT, {"A": 35, "B": 36, "F": 33})
    cells["u_bridge.b_valid_TRELLIS_FF_Q"] = flop(37, 35)
    cells["u_bridge.write_phase_TRELLIS_FF_Q"] = flop(38, 36)
    return netlist("usb_wr_n is two LUTs deep, b_go is a LUT and not a flop", cells, {"usb_wr_n": 30})


def out_register_netlist():
    cells = flag_cells()
    cells["usb_wr_n$tr_io"] = pad("OUTPUT", {"B": 30, "IOLDO": 31}, DATAMUX_OREG="IOLDO")
    cells["usb_wr_n$tr_io$IOL"] = iologic({"CLK": HOST_CLOCK, "TXDATA0": 32, "IOLDO": 31},
                                          {"OUTREG.OUTREGMODE": "FF"})
    cells["usb_wr_n_LUT4_Z"] = lut(WRITE_INIT, {"B": 33, "C": FLAG_INFF, "D": 34, "F": 32})
    cells["u_bridge.a_repeat_TRELLIS_FF_Q"] = flop(35, 33)
    cells["u_bridge.b_go_TRELLIS_FF_Q"] = flop(36, 34)
    return netlist("usb_wr_n leaves an output register in its I/O cell", cells, {"usb_wr_n": 30})


def no_txe_netlist():
    cells = flag_cells()
    cells["u_usb_data.g_pin[5].u_pad"] = pad("BIDIR", {"B": 40, "O": 41, "I": 42, "IOLTO": 43},
                                             TRIMUX_TSREG="IOLTO")
    cells["u_usb_data.g_pin[5].u_pad$IOL"] = iologic({"CLK": HOST_CLOCK, "TSDATA0": 44, "PADDI": 41,
                                                      "INFF": 45, "IOLTO": 43},
                                                     {"TSREG.OUTREGMODE": "FF", "FF.INREGMODE": "FF"})
    cells["u_usb_data.g_pin[5].pad_out_LUT4_Z"] = lut(DATA_INIT, {"A": 46, "B": 47, "C": 48, "D": 49,
                                                                  "F": 42})
    cells["u_bridge.b_word_TRELLIS_FF_Q_5"] = flop(50, 46)
    cells["u_bridge.a_word_TRELLIS_FF_Q_5"] = flop(51, 47)
    cells["u_bridge.txe_copy_TRELLIS_FF_Q"] = flop(FLAG_INFF, 48)
    cells["u_bridge.a_repeat_TRELLIS_FF_Q"] = flop(52, 49)
    return netlist("the LUT of usb_data[5] reads a fabric copy of usb_txe_n, not its input register",
                   cells, {"usb_data[5]": 40})


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    outdir = Path(sys.argv[1])

    # Direct pins and their delays
    direct = direct_netlist()
    write_direct(outdir / "io_delays_direct.json", direct)
    write_sdf(outdir / "io_delays_good.sdf", direct, "every direct pin within its budget")
    write_sdf(outdir / "io_delays_bad_margin.sdf", direct, "6.0 ns from the LUT of usb_data[7] to its pad",
              slow_lut="u_usb_data.g_pin[7].pad_out_LUT4_Z")
    write_sdf(outdir / "io_delays_bad_missing.sdf", direct,
              "no LUT delay from the usb_txe_n input of usb_wr_n", missing=("usb_wr_n_LUT4_Z", "C"))

    # Register faults
    for case, build in (("deep", deep_netlist), ("no_txe", no_txe_netlist),
                        ("out_register", out_register_netlist)):
        (outdir / f"io_registers_bad_{case}.json").write_text(json.dumps(build(), indent=1) + "\n")


if __name__ == "__main__":
    main()
