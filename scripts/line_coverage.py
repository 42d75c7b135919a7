#!/usr/bin/env python3
# ============================================================================
# line_coverage.py : per-file line coverage against the release bar
# ============================================================================
"""Usage: line_coverage.py [--bar PERCENT] [--exclusions LIST] INFO [FILE...]

Reads the lcov file that verilator_coverage --write-info gives and prints, for every
FILE (or every file of INFO), its lines, the lines reached and the share reached.
Fails when a file lies under the bar, when a FILE has no coverage data and no
exclusion, when an excluded line was reached, when an exclusion has no reason or
names a file outside the report, and on any line it cannot parse.
"""

import argparse
import os
import re
import sys

RECORD_KEYS = ("TN", "FN", "FNDA", "FNF", "FNH", "BRDA", "BRF", "BRH", "LF", "LH")
RANGE = re.compile(r"^(\d+)(?:-(\d+))?$")


class CoverageError(Exception):
    pass


def parse_info(path):
    files = {}
    current = None
    with open(path) as info:
        for number, line in enumerate(info, 1):
            line = line.strip()
            if not line:
                continue
            key, _, value = line.partition(":")
            if line == "end_of_record":
                current = None
            elif key == "SF":
                current = files.setdefault(os.path.normpath(value), {})
            elif key == "DA" and current is not None:
                fields = value.split(",")
                try:
                    line_number, count = int(fields[0]), int(fields[1])
                except (IndexError, ValueError):
                    raise CoverageError("%s:%d: unparsed line %r" % (path, number, line))
                current[line_number] = max(current.get(line_number, 0), count)
            elif key in RECORD_KEYS and current is not None or key == "TN":
                continue
            else:
                raise CoverageError("%s:%d: unparsed line %r" % (path, number, line))
    if current is not None:
        raise CoverageError("%s: last record has no end_of_record" % path)
    if not files:
        raise CoverageError("%s: no source files" % path)
    return files


def parse_lines(text, where):
    lines = set()
    for part in text.split(","):
        match = RANGE.match(part)
        if not match:
            raise CoverageError("%s: bad line range %r" % (where, part))
        first = int(match.group(1))
        last = int(match.group(2) or first)
        if last < first:
            raise CoverageError("%s: bad line range %r" % (where, part))
        lines.update(range(first, last + 1))
    return lines


# Each entry is FILE or FILE:LINES, then the reason; None stands for the whole file
def parse_exclusions(path):
    exclusions = {}
    if path is None:
        return exclusions
    with open(path) as table:
        for number, line in enumerate(table, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            where = "%s:%d" % (path, number)
            target, _, reason = line.partition(" ")
            if not reason.strip():
                raise CoverageError("%s: exclusion %s has no reason" % (where, target))
            name, _, ranges = target.partition(":")
            name = os.path.normpath(name)
            if ranges:
                entry = exclusions.setdefault(name, set())
                if entry is None:
                    raise CoverageError("%s: %s is already excluded whole" % (where, name))
                entry.update(parse_lines(ranges, where))
            else:
                exclusions[name] = None
    return exclusions


def spans(numbers):
    result = []
    for number in sorted(numbers):
        if result and result[-1][1] == number - 1:
            result[-1][1] = number
        else:
            result.append([number, number])
    return ",".join(str(a) if a == b else "%d-%d" % (a, b) for a, b in result)


def judge(files, names, exclusions, bar):
    problems = []
    rows = []
    for name in exclusions:
        if name not in names:
            problems.append("exclusion names %s, which is not in the report" % name)
    for name in names:
        excluded = exclusions.get(name, set())
        if name not in files:
            if name in exclusions and excluded is None:
                rows.append((name, 0, 0, 0, None, "excluded"))
            else:
                problems.append("%s has no coverage data" % name)
                rows.append((name, 0, 0, 0, None, "NO DATA"))
            continue
        counts = files[name]
        if excluded is None:
            excluded = set(counts)
        reached_excluded = sorted(line for line in excluded if counts.get(line, 0) > 0)
        if reached_excluded:
            problems.append("%s: excluded lines %s were reached" % (name, spans(reached_excluded)))
        missing_excluded = sorted(line for line in excluded if line not in counts)
        if missing_excluded and name in exclusions and exclusions[name] is not None:
            problems.append("%s: excluded lines %s carry no coverage point"
                            % (name, spans(missing_excluded)))
        judged = {line: count for line, count in counts.items() if line not in excluded}
        reached = sum(1 for count in judged.values() if count > 0)
        total = len(judged)
        if total == 0:
            rows.append((name, 0, 0, len(excluded), None, "excluded"))
            continue
        percent = 100.0 * reached / total
        verdict = "ok" if percent >= bar else "UNDER"
        if percent < bar:
            unreached = [line for line, count in judged.items() if count == 0]
            problems.append("%s: %.1f %% of %d lines is under %g %%, unreached %s"
                            % (name, percent, total, bar, spans(unreached)))
        rows.append((name, total, reached, len(excluded), percent, verdict))
    return rows, problems


def main(argv=None):
    parser = argparse.ArgumentParser(prog="line_coverage.py")
    parser.add_argument("--bar", type=float, default=90.0)
    parser.add_argument("--exclusions")
    parser.add_argument("info")
    parser.add_argument("files", nargs="*")
    arguments = parser.parse_args(argv)

    try:
        files = parse_info(arguments.info)
        exclusions = parse_exclusions(arguments.exclusions)
    except (OSError, CoverageError) as error:
        print("line_coverage: %s" % error)
        return 1
    names = [os.path.normpath(name) for name in arguments.files] or sorted(files)
    rows, problems = judge(files, names, exclusions, arguments.bar)

    # Table
    width = max(len(row[0]) for row in rows)
    print("%-*s  %6s  %7s  %8s  %7s" % (width, "file", "lines", "reached", "excluded", "percent"))
    all_total = all_reached = 0
    for name, total, reached, excluded, percent, verdict in rows:
        shown = "-" if percent is None else "%.1f" % percent
        print("%-*s  %6d  %7d  %8d  %7s  %s" % (width, name, total, reached, excluded, shown, verdict))
        all_total += total
        all_reached += reached
    if all_total:
        print("%-*s  %6d  %7d  %8s  %7.1f" % (width, "total", all_total, all_reached, "",
                                             100.0 * all_reached / all_total))

    for problem in problems:
        print("FAIL %s" % problem)
    if problems:
        print("line_coverage: %d problems" % len(problems))
        return 1
    print("line_coverage: every file reaches %g %% of its lines" % arguments.bar)
    return 0


if __name__ == "__main__":
    sys.exit(main())
