#!/usr/bin/env python3
# ============================================================================
# check_four_state.py : no unknown control output after the domain resets
# ============================================================================
"""Usage: check_four_state.py [--min-traffic-ns NS] [--bad] VALUES SIGNAL...

VALUES is the list written by tb_fourstate: a reset_end line, every SIGNAL's value at
that time, every later change and an end line. Fails when a value after reset_end holds
x or z, when a SIGNAL has no value at reset_end, when the run covers less than NS after
reset_end, when the resets never ended, and on any line it cannot parse. With --bad the
list must fail, for an unknown value.
"""

import argparse
import re
import sys

VALUE = re.compile(r"^(\d+(?:\.\d+)?) (\S+) ([01xzXZ]+)$")
MARK = re.compile(r"^(\d+(?:\.\d+)?) (reset_end|end|timeout)\b(.*)$")


def judge(path, signals, min_traffic_ns):
    problems = []
    reset_end = end = None
    first = {}
    changes = 0
    unknown = []
    with open(path) as values:
        for number, line in enumerate(values, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            mark = MARK.match(line)
            value = VALUE.match(line)
            if mark:
                time, kind, rest = float(mark.group(1)), mark.group(2), mark.group(3).strip()
                if end is not None:
                    problems.append("line %d: %s after the end line" % (number, kind))
                if kind == "timeout":
                    problems.append("the domain resets did not end (%s at %.3f ns)" % (rest, time))
                elif kind == "reset_end":
                    if reset_end is not None:
                        problems.append("line %d: second reset_end" % number)
                    reset_end = time
                else:
                    end = (time, rest)
            elif value:
                time, name, bits = float(value.group(1)), value.group(2), value.group(3)
                if reset_end is None:
                    problems.append("line %d: value before reset_end" % number)
                    continue
                if end is not None:
                    problems.append("line %d: value after the end line" % number)
                if name not in signals:
                    problems.append("line %d: %s is not a watched signal" % (number, name))
                if time == reset_end and name not in first:
                    first[name] = bits
                changes += 1
                if re.search(r"[xzXZ]", bits):
                    unknown.append((time, name, bits))
            else:
                problems.append("line %d: unparsed %r" % (number, line))

    if reset_end is None:
        problems.append("no reset_end line")
    if end is None:
        problems.append("no end line, the run did not finish")
    missing = [name for name in signals if name not in first]
    if reset_end is not None and missing:
        problems.append("no value at reset_end for %s" % ", ".join(missing))
    if reset_end is not None and end is not None and end[0] - reset_end < min_traffic_ns:
        problems.append("run covers %.0f ns after reset_end, %.0f needed" % (end[0] - reset_end, min_traffic_ns))
    for time, name, bits in unknown[:10]:
        problems.append("unknown value %s on %s at %.3f ns" % (bits, name, time))
    if len(unknown) > 10:
        problems.append("%d more unknown values" % (len(unknown) - 10))

    summary = None
    if reset_end is not None and end is not None:
        summary = ("%d signals, %d values from %.3f to %.3f ns (%s)"
                   % (len(signals), changes, reset_end, end[0], end[1]))
    return problems, unknown, summary


def main(argv=None):
    parser = argparse.ArgumentParser(prog="check_four_state.py")
    parser.add_argument("--min-traffic-ns", type=float, default=0.0)
    parser.add_argument("--bad", action="store_true")
    parser.add_argument("values")
    parser.add_argument("signals", nargs="+")
    arguments = parser.parse_args(argv)

    try:
        problems, unknown, summary = judge(arguments.values, arguments.signals,
                                           arguments.min_traffic_ns)
    except OSError as error:
        print("check_four_state: %s" % error)
        return 1

    if arguments.bad:
        if unknown:
            print("check_four_state: %s fails as required: unknown value %s on %s at %.3f ns"
                  % (arguments.values, unknown[0][2], unknown[0][1], unknown[0][0]))
            return 0
        print("check_four_state: %s shows no unknown value" % arguments.values)
        for problem in problems:
            print("  %s" % problem)
        return 1

    for problem in problems:
        print("FAIL %s" % problem)
    if problems:
        return 1
    print("check_four_state: no unknown control output, %s" % summary)
    return 0


if __name__ == "__main__":
    sys.exit(main())
