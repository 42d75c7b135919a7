#!/usr/bin/env python3
# ============================================================================
# order_cases.py : pin-level scenarios in the order to start them, longest first
# ============================================================================
"""Reads lines from standard input whose last field is a scenario file
(tests/cases/tb_NAME.json) and prints them again, longest simulated time
(sim_end_us) first, lines of equal time in their given order. Scenarios run side
by side in a fixed number of slots, so the long ones started first leave no long
tail at the end. A line without a readable scenario with a positive sim_end_us
stops the script with an error, and nothing is printed."""

import json
import sys


def sim_end(path):
    try:
        with open(path) as handle:
            value = json.load(handle)["sim_end_us"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        sys.exit(f"order_cases: {path}: no sim_end_us ({error.__class__.__name__}: {error})")
    if isinstance(value, bool) or not isinstance(value, (int, float)) or value <= 0:
        sys.exit(f"order_cases: {path}: sim_end_us is {value!r}, not a positive number")
    return value


def main():
    lines = [line.rstrip("\n") for line in sys.stdin if line.strip()]
    if not lines:
        sys.exit("order_cases: no scenarios on standard input")
    keyed = [(-sim_end(line.split()[-1]), index, line) for index, line in enumerate(lines)]
    for _, _, line in sorted(keyed):
        print(line)


if __name__ == "__main__":
    main()
