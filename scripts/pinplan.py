#!/usr/bin/python3
# ============================================================================
# pinplan.py : pin and bank plan of manresa_top, written as an LPF
# ============================================================================

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import pin_database as db  # noqa: E402

GROUP_BANK = {0: 7, 1: 6, 2: 2, 3: 3}
NEIGHBOUR_BANK = {7: 6, 6: 7, 2: 3, 3: 2}
PAIRS_PER_GROUP = 8

LVDS_STANDARD = "IO_TYPE=LVDS DIFFRESISTOR=100"
LVCMOS_STANDARD = "IO_TYPE=LVCMOS33"

SDRAM_CONTROL = ["sdram_clk", "sdram_cke", "sdram_cs_n", "sdram_ras_n",
                 "sdram_cas_n", "sdram_we_n"] + [f"sdram_dqm[{i}]" for i in range(4)]
BRIDGE = ([f"usb_data[{i}]" for i in range(16)] + ["usb_be[0]", "usb_be[1]"] +
          ["usb_rxf_n", "usb_txe_n", "usb_rd_n", "usb_wr_n", "usb_oe_n", "usb_wakeup_n"])
STATUS = [f"tts[{i}]" for i in range(4)] + ["trig_in", "resync_in"]


class Planner:
    def __init__(self, pins):
        self.pins = pins
        self.used = {}
        self.notes = []

    def bank_pins(self, bank):
        return sorted((p for p in self.pins.values() if p.bank == bank),
                      key=lambda p: (p.position, p.pio))

    def free(self, pin):
        return pin.name not in self.used

    def assign(self, port, pin, pair=False):
        for name in [pin.name] + ([db.partner(self.pins, pin).name] if pair else []):
            if name in self.used:
                raise db.PinError(f"pin {name} for {port} is already taken by {self.used[name]}")
            self.used[name] = port
        return pin

    def true_pairs(self, bank):
        return [p for p in self.bank_pins(bank)
                if p.pio == "A" and db.partner(self.pins, p) is not None
                and self.free(p) and self.free(db.partner(self.pins, p))]

    def take(self, bank, ports, reverse=False, avoid=()):
        candidates = [p for p in self.bank_pins(bank)
                      if self.free(p) and not p.reserved and p.name not in avoid]
        if reverse:
            candidates.reverse()
        if len(candidates) < len(ports):
            raise db.PinError(f"bank {bank} has {len(candidates)} free pins for {len(ports)} ports")
        return {port: self.assign(port, pin) for port, pin in zip(ports, candidates)}


# ----------------------------------------------------------------------------
# LVDS groups
# ----------------------------------------------------------------------------

def plan_groups(planner):
    clocks, data = {}, {}

    # Forwarded clocks on the PCLK true pin that starts an A/B pair
    for group, bank in GROUP_BANK.items():
        choices = [p for p in planner.true_pairs(bank) if p.pclk_true]
        if not choices:
            raise db.PinError(f"bank {bank} has no PCLK true pin on an A/B pair")
        clocks[group] = planner.assign(f"grp_clk_p[{group}]", choices[0], pair=True)

    # Pairs that do not fit in the group's bank go to the other bank on the
    # same side, nearest the clock. This also gives each left and right
    # CLKDIVF its own edge-clock index, because the group with the spilled
    # pair takes edge clock 0 of both banks on its side.
    own_count = {group: min(PAIRS_PER_GROUP, len(planner.true_pairs(bank)))
                 for group, bank in GROUP_BANK.items()}
    for group, bank in GROUP_BANK.items():
        missing = PAIRS_PER_GROUP - own_count[group]
        if missing == 0:
            continue
        row = clocks[group].row
        spare = sorted(planner.true_pairs(NEIGHBOUR_BANK[bank]), key=lambda p: (abs(p.row - row), p.row))
        if len(spare) < missing:
            raise db.PinError(f"group {group} needs {missing} more pairs than banks {bank} and "
                              f"{NEIGHBOUR_BANK[bank]} hold")
        for index, pin in zip(range(8 * group + own_count[group], 8 * group + 8), spare):
            data[index] = planner.assign(f"grp_data_p[{index}]", pin, pair=True)
        planner.notes.append(f"group {group}: {own_count[group]} pairs in bank {bank}, {missing} in bank "
                             f"{NEIGHBOUR_BANK[bank]}")

    # The rest nearest their clock in the group's own bank
    for group, bank in GROUP_BANK.items():
        row = clocks[group].row
        own = sorted(planner.true_pairs(bank), key=lambda p: (abs(p.row - row), p.row))
        if len(own) < own_count[group]:
            raise db.PinError(f"bank {bank} lost pairs that group {group} needs")
        for index in range(own_count[group]):
            data[8 * group + index] = planner.assign(f"grp_data_p[{8 * group + index}]", own[index], pair=True)
    return clocks, data


# ----------------------------------------------------------------------------
# 3.3 V interfaces
# ----------------------------------------------------------------------------

def clock_pad(planner, bank, port):
    """A PLL input pad of the bank if there is one, else its nearest PCLK pin."""
    pads = [p for p in planner.bank_pins(bank) if p.pll_input_true and planner.free(p)]
    kind = "PLL input pad"
    if not pads:
        pads = [p for p in planner.bank_pins(bank) if p.pclk_true and planner.free(p)]
        kind = "PCLK pin"
    if not pads:
        raise db.PinError(f"bank {bank} has neither a PLL input pad nor a PCLK pin for {port}")
    pin = planner.assign(port, pads[0])
    # The complement pad stays empty, next to the clock input
    complement = db.partner(planner.pins, pin)
    if complement is not None:
        planner.used[complement.name] = f"({port} complement, unused)"
    planner.notes.append(f"{port}: {pin.name} ({pin.function}, {kind}, bank {bank})")
    return pin


def plan_single_ended(planner):
    result = {}
    result["ref_clk_25"] = clock_pad(planner, 0, "ref_clk_25")
    result["usb_clk"] = clock_pad(planner, 1, "usb_clk")

    # Bank 0, from the reference clock corner: control, masks, low data
    result.update(planner.take(0, SDRAM_CONTROL + [f"sdram_dq[{i}]" for i in range(20)]))

    # Bank 1: high data next to bank 0, the bridge next to its clock
    result.update(planner.take(1, [f"sdram_dq[{i}]" for i in range(20, 32)]))
    result.update(planner.take(1, BRIDGE, reverse=True))

    # Bottom: address and bank lines, then status and the last address line.
    # DOUT/CSON drives during configuration, so it is left empty.
    result.update(planner.take(4, ["sdram_ba[0]", "sdram_ba[1]"] + [f"sdram_a[{i}]" for i in range(12)]))
    avoid = [p.name for p in planner.bank_pins(8) if "CSON" in p.function]
    result.update(planner.take(8, ["sdram_a[12]"] + STATUS, avoid=avoid))
    return result


# ----------------------------------------------------------------------------
# LPF
# ----------------------------------------------------------------------------

RULE = "# " + "-" * 76


def locate_lines(assignments, standard):
    width = max(len(port) for port in assignments) + 2
    lines = []
    for port, pin in assignments.items():
        quoted = f'"{port}"'
        lines.append(f'LOCATE COMP {quoted:<{width}} SITE "{pin.name}";')
        lines.append(f'IOBUF  PORT {quoted:<{width}} {standard};')
    return lines


def section(title, lines):
    return ["", RULE, f"# {title}", RULE] + lines


def write_lpf(path, database, clocks, data, single):
    out = [
        "# " + "=" * 76,
        "# manresa.lpf : pins, I/O standards and clocks of manresa_top",
        "# " + "=" * 76,
        "# Generated by scripts/pinplan.py from the Trellis package database",
        f"# ({Path(database).parent.name}, {db.PACKAGE}). Change the generator, not this file.",
    ]

    freq = [
        'FREQUENCY PORT "ref_clk_25"    25 MHz;',
        'FREQUENCY NET  "core_clk"      50 MHz;',
        'FREQUENCY NET  "sdram_clk_int" 100 MHz;',
        'FREQUENCY PORT "usb_clk"       100 MHz;',
        'FREQUENCY NET  "host_clk"      100 MHz;',
    ]
    for group in GROUP_BANK:
        freq.append(f'FREQUENCY PORT "grp_clk_p[{group}]"  300 MHz;')
    for group in GROUP_BANK:
        freq.append(f'FREQUENCY NET  "group_clk[{group}]"  150 MHz;')
    out += section("Clocks", freq)

    out += section("Reference clock, PLL input pad of bank 0",
                   locate_lines({"ref_clk_25": single["ref_clk_25"]}, LVCMOS_STANDARD))

    for group, bank in GROUP_BANK.items():
        ports = {f"grp_clk_p[{group}]": clocks[group]}
        ports.update({f"grp_data_p[{i}]": data[i] for i in range(8 * group, 8 * group + 8)})
        banks = sorted({pin.bank for pin in ports.values()}, key=lambda b: b != bank)
        title = f"LVDS group {group}, bank {' and '.join(str(b) for b in banks)}"
        out += section(title, locate_lines(ports, LVDS_STANDARD))

    sdram = {port: pin for port, pin in single.items() if port.startswith("sdram_")}
    sdram = dict(sorted(sdram.items(), key=lambda item: (item[1].bank, item[1].position)))
    out += section("SDRAM, banks 0, 1, 4 and 8", locate_lines(sdram, LVCMOS_STANDARD))

    bridge = {"usb_clk": single["usb_clk"]}
    bridge.update({port: single[port] for port in BRIDGE})
    out += section("Host bridge, bank 1", locate_lines(bridge, LVCMOS_STANDARD))

    out += section("Handshake, trigger and resync, bank 8",
                   locate_lines({port: single[port] for port in STATUS}, LVCMOS_STANDARD))

    Path(path).write_text("\n".join(out) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--database", default=db.DATABASE)
    parser.add_argument("--top", default="rtl/fpga/manresa_top.sv")
    parser.add_argument("--output", default="constraints/manresa.lpf")
    args = parser.parse_args()

    try:
        pins = db.load_pins(args.database)
        ports = db.read_ports(args.top, "manresa_top")
        planner = Planner(pins)
        clocks, data = plan_groups(planner)
        single = plan_single_ended(planner)
        placed = {f"grp_clk_p[{g}]" for g in clocks} | {f"grp_data_p[{i}]" for i in data} | set(single)
        missing = sorted(set(ports) - placed)
        extra = sorted(placed - set(ports))
        if missing or extra:
            raise db.PinError(f"plan and manresa_top differ: missing {missing}, not ports {extra}")
        write_lpf(args.output, args.database, clocks, data, single)
    except db.PinError as error:
        print(f"pinplan: {error}", file=sys.stderr)
        return 1

    for note in planner.notes:
        print(f"pinplan: {note}")
    print(f"pinplan: {len(ports)} ports written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
