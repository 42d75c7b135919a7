# ============================================================================
# pin_database.py : package pins and top-level ports for pin scripts
# ============================================================================

import json
import re
from dataclasses import dataclass

DATABASE = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA554"

# Pins of a quad SPI configuration flash, kept free for the flash
FLASH_FUNCTIONS = ("CSSPIN", "D0/MOSI", "D1/MISO", "D2/IO2", "D3/IO3")

BANK_SIDE = {0: "top", 1: "top", 2: "right", 3: "right",
             4: "bottom", 6: "left", 7: "left", 8: "bottom"}
LVDS_BANKS = (2, 3, 6, 7)
LVCMOS33_BANKS = (0, 1, 4, 8)

PARTNER = {"A": "B", "B": "A", "C": "D", "D": "C"}


class PinError(Exception):
    pass


@dataclass(frozen=True)
class Pin:
    name: str
    bank: int
    pio: str
    row: int
    col: int
    function: str

    @property
    def reserved(self):
        return any(f in self.function for f in FLASH_FUNCTIONS)

    @property
    def pclk_true(self):
        return self.function.startswith("PCLKT")

    @property
    def pll_input_true(self):
        return "GPLL" in self.function and self.function.endswith("T_IN")

    @property
    def position(self):
        # Along the edge of the die, for ordering pins within a bank
        return self.col if self.side in ("top", "bottom") else self.row

    @property
    def side(self):
        return BANK_SIDE[self.bank]


def load_pins(path=DATABASE, package=PACKAGE):
    try:
        with open(path) as handle:
            database = json.load(handle)
    except (OSError, ValueError) as error:
        raise PinError(f"cannot read the package database {path}: {error}")
    if package not in database.get("packages", {}):
        raise PinError(f"package {package} is not in {path}")
    metadata = {(m["row"], m["col"], m["pio"]): m for m in database["pio_metadata"]}
    pins = {}
    for name, site in database["packages"][package].items():
        key = (site["row"], site["col"], site["pio"])
        if key not in metadata:
            raise PinError(f"pin {name} has no PIO entry in {path}")
        entry = metadata[key]
        pins[name] = Pin(name, entry["bank"], site["pio"], site["row"], site["col"],
                         entry.get("function", ""))
    return pins


def partner(pins, pin):
    """The other pin of the differential pair, or None when it is not bonded."""
    by_site = {(p.row, p.col, p.pio): p for p in pins.values()}
    return by_site.get((pin.row, pin.col, PARTNER[pin.pio]))


# ----------------------------------------------------------------------------
# Top-level ports
# ----------------------------------------------------------------------------

PORT_LINE = re.compile(
    r"^\s*(input|output|inout)\s+(?:logic|wire)?\s*(?:\[(\d+):(\d+)\])?\s*"
    r"([A-Za-z_]\w*(?:\s*,\s*[A-Za-z_]\w*)*)\s*,?\s*(?://.*)?$")


def read_ports(path, module):
    """Port bits of an ANSI module header, as {name: direction}."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise PinError(f"cannot read {path}: {error}")
    start = re.search(rf"^\s*module\s+{module}\s*(?:import[^;]*;\s*)?\(", text, re.M)
    if not start:
        raise PinError(f"module {module} with an ANSI port list not found in {path}")
    header_end = text.find(");", start.end())
    if header_end < 0:
        raise PinError(f"port list of {module} is not closed in {path}")
    ports = {}
    for line in text[start.end():header_end].splitlines():
        stripped = line.strip()
        if not stripped or stripped.startswith("//"):
            continue
        match = PORT_LINE.match(line)
        if not match:
            raise PinError(f"{path}: unparsed port line '{stripped}'")
        direction, msb, lsb, names = match.groups()
        for name in (n.strip() for n in names.split(",")):
            if msb is None:
                ports[name] = direction
            else:
                low, high = sorted((int(msb), int(lsb)))
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]"] = direction
    if not ports:
        raise PinError(f"no ports found for {module} in {path}")
    return ports
