#!/usr/bin/python3
# ============================================================================
# check_pins.py : pin and bank plan check against the package database
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import pin_database as db  # noqa: E402

LOCATE = re.compile(r'^LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"\s*;$')
IOBUF = re.compile(r'^IOBUF\s+PORT\s+"([^"]+)"((?:\s+\w+=\w+)+)\s*;$')
FREQUENCY = re.compile(r'^FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+([\d.]+)\s*MHz\s*;$', re.I)

DIFFERENTIAL = {"LVDS"}
VCCIO = {"LVDS": "2.5", "LVCMOS33": "3.3"}
LVDS_PORTS = ("grp_clk_p[", "grp_data_p[")
CLOCK_PORTS = ("ref_clk_25", "usb_clk") + tuple(f"grp_clk_p[{g}]" for g in range(4))


def parse_lpf(path):
    locates, standards, frequencies, errors = {}, {}, {}, []
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise db.PinError(f"cannot read {path}: {error}")
    for number, raw in enumerate(lines, 1):
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        if match := LOCATE.match(line):
            port, site = match.groups()
            if port in locates:
                errors.append(("duplicate", f"{port} is located twice (line {number})"))
            locates[port] = (site, number)
        elif match := IOBUF.match(line):
            port, settings = match.groups()
            standards[port] = dict(item.split("=") for item in settings.split())
        elif match := FREQUENCY.match(line):
            kind, name, mhz = match.groups()
            frequencies[name] = float(mhz)
        else:
            raise db.PinError(f"{path}:{number}: unparsed line '{line}'")
    return locates, standards, frequencies, errors


def check(pins, ports, locates, standards, frequencies):
    errors = []
    taken = defaultdict(list)
    usage = defaultdict(list)

    for port in ports:
        if port not in locates:
            errors.append(("unplaced", f"{port} has no pin"))
        if "IO_TYPE" not in standards.get(port, {}):
            errors.append(("unplaced", f"{port} has no I/O standard"))
    for port in sorted(set(locates) - set(ports)):
        errors.append(("unknown", f"{port} is located but is not a port of manresa_top"))
    for port in sorted(set(standards) - set(ports)):
        errors.append(("unknown", f"{port} has an I/O standard but is not a port of manresa_top"))

    for port, (site, number) in locates.items():
        pin = pins.get(site)
        if pin is None:
            errors.append(("unknown", f"{port}: pin {site} (line {number}) is not in the package"))
            continue
        standard = standards.get(port, {}).get("IO_TYPE", "")
        expected = "LVDS" if port.startswith(LVDS_PORTS) else "LVCMOS33"
        if standard != expected:
            errors.append(("standard", f"{port}: I/O standard '{standard}', {expected} expected"))
        taken[site].append(port)
        usage[pin.bank].append((port, pin, standard))

        if pin.reserved:
            errors.append(("reserved", f"{port} uses {site} ({pin.function}), kept for the configuration flash"))

        if standard == "LVCMOS33":
            if pin.bank not in db.LVCMOS33_BANKS:
                errors.append(("voltage", f"{port} is a 3.3 V signal on {site} in bank {pin.bank}"))
        if standard in DIFFERENTIAL:
            complement = db.partner(pins, pin)
            if pin.bank not in db.LVDS_BANKS:
                errors.append(("lvds", f"{port} is LVDS on {site} in bank {pin.bank}"))
            if pin.pio != "A" or complement is None:
                errors.append(("lvds", f"{port} on {site} is not the A pin of a bonded A/B pair"))
            if complement is not None:
                taken[complement.name].append(f"{port} (complement)")
            if standards[port].get("DIFFRESISTOR") != "100":
                errors.append(("standard", f"{port} is LVDS without the 100 ohm termination"))

    for site, users in taken.items():
        if len(users) > 1:
            errors.append(("duplicate", f"pin {site} is used by {', '.join(users)}"))

    for group in range(4):
        port = f"grp_clk_p[{group}]"
        if port in locates and locates[port][0] in pins and not pins[locates[port][0]].pclk_true:
            errors.append(("clock", f"{port} on {locates[port][0]} is not a PCLK true pin"))
    for port in ("ref_clk_25", "usb_clk"):
        if port in locates and locates[port][0] in pins:
            pin = pins[locates[port][0]]
            if not (pin.pll_input_true or pin.pclk_true):
                errors.append(("clock", f"{port} on {pin.name} is neither a PLL input pad nor a PCLK pin"))
    for port in CLOCK_PORTS:
        if port not in frequencies:
            errors.append(("clock", f"{port} has no FREQUENCY constraint"))

    # Bank fill and a single VCCIO per bank
    table = []
    for bank in sorted(db.BANK_SIDE):
        bonded = [p for p in pins.values() if p.bank == bank]
        reserved = [p for p in bonded if p.reserved]
        users = usage.get(bank, [])
        used = sum(2 if standard in DIFFERENTIAL else 1 for _, _, standard in users)
        voltages = sorted({VCCIO[standard] for _, _, standard in users if standard in VCCIO})
        capacity = len(bonded) - len(reserved)
        if used > capacity:
            errors.append(("overfull", f"bank {bank} uses {used} pins of {capacity}"))
        if len(voltages) > 1:
            errors.append(("voltage", f"bank {bank} mixes VCCIO {' and '.join(voltages)} V"))
        differential = sum(1 for _, _, standard in users if standard in DIFFERENTIAL)
        table.append((bank, db.BANK_SIDE[bank], "/".join(voltages) or "-", len(bonded),
                       len(reserved), used, differential, capacity - used))
    return errors, table



def run(lpf, database, top):
    pins = db.load_pins(database)
    ports = db.read_ports(top, "manresa_top")
    locates, standards, frequencies, errors = parse_lpf(lpf)
    found, table = check(pins, ports, locates, standards, frequencies)
    return errors + found, table, ports


def bad_cases(cases, database, top):
    """Each case names the rule it breaks on a line '# expect: RULE'."""
    failures = 0
    for case in cases:
        expected = re.findall(r"^# expect: (\w+)$", Path(case).read_text(), re.M)
        try:
            errors, _, _ = run(case, database, top)
            rules = {rule for rule, _ in errors}
        except db.PinError as error:
            rules = {"unparsed"} if "unparsed" in str(error) else set()
        if len(expected) != 1:
            print(f"check_pins: FAIL {case} has no single '# expect:' line")
            failures += 1
        elif expected[0] in rules:
            print(f"check_pins: bad case {case} fails with [{expected[0]}] as expected")
        else:
            print(f"check_pins: FAIL bad case {case} gave {sorted(rules) or 'no error'}, "
                  f"not [{expected[0]}]")
            failures += 1
    return 1 if failures or not cases else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lpf", nargs="?")
    parser.add_argument("--bad", nargs="+", metavar="LPF", help="cases that must fail on their rule")
    parser.add_argument("--database", default=db.DATABASE)
    parser.add_argument("--top", default="rtl/fpga/manresa_top.sv")
    parser.add_argument("--quiet", action="store_true", help="print only the verdict and the errors")
    args = parser.parse_args()

    if args.bad:
        return bad_cases(args.bad, args.database, args.top)
    if not args.lpf:
        parser.error("give an LPF or --bad cases")
    try:
        errors, table, ports = run(args.lpf, args.database, args.top)
    except db.PinError as error:
        print(f"check_pins: FAIL {error}")
        return 1

    if not args.quiet:
        print("bank  side    VCCIO  bonded  reserved  used  LVDS pairs  free")
        for bank, side, vccio, bonded, reserved, used, pairs, free in table:
            print(f"{bank:>4}  {side:<6}  {vccio:>5}  {bonded:>6}  {reserved:>8}  {used:>4}  {pairs:>10}  {free:>4}")
        total_used = sum(row[5] for row in table)
        total = sum(row[3] for row in table)
        print(f"total {total_used} of {total} pins, {len(ports)} ports")
    for rule, message in errors:
        print(f"check_pins: [{rule}] {message}")
    if errors:
        print(f"check_pins: FAIL {len(errors)} errors in {args.lpf}")
        return 1
    print(f"check_pins: PASS {args.lpf}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
