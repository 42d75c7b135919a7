#!/usr/bin/python3
# ============================================================================
# pnr_summary.py : clock and hold results of place-and-route runs
# ============================================================================
"""Usage: pnr_summary.py COMMITTED_RUN OTHER_RUN...
       pnr_summary.py --hold LOG...
       pnr_summary.py --bad LOG...

A run folder holds status, report.json and nextpnr.log from scripts/pnr.sh. A run
meets timing when nextpnr passed, every clock has a result and the final timing
analysis after routing found no hold violation. nextpnr prints its hold section only
when it has a violation, so a clean result is taken only from a log that reaches the
end of the final analysis. --hold reads logs alone, and --bad expects every log to fail.
"""

import json
import re
import sys
from pathlib import Path

ROUTED = re.compile(r"^Info: Routing complete\.$")
FINISHED = re.compile(r"^Info: Program finished normally\.$")
FINAL_REPORT = re.compile(r"^Info: (Critical path report for |Max frequency for |No Fmax available)")
HOLD_COUNT = re.compile(r"^Info: (\d+) Hold/min time violations \(showing 10 worst paths\):$")
HOLD_PATH = re.compile(r"^(ERROR|Warning): Hold/min time violation for (clock '(.+)'|path '(.+)' -> '(.+)'):$")
PATH_STEP = re.compile(r"^Info: +[a-z-]+ +(-?\d+\.\d+) +(-?\d+\.\d+) ")
SHOWN_PATHS = 10


# ----------------------------------------------------------------------------
# Hold section of one log
# ----------------------------------------------------------------------------
def hold_result(log_path):
    """Violation count, worst slack in ns and its clocks; count None when unknown."""
    try:
        lines = Path(log_path).read_text(errors="replace").splitlines()
    except OSError as error:
        return None, None, f"cannot read {log_path}: {error.strerror}"

    routed = [index for index, text in enumerate(lines) if ROUTED.match(text)]
    if not routed:
        return None, None, "no finished routing in the log"
    final = lines[routed[-1] + 1:]
    if not any(FINAL_REPORT.match(text) for text in final):
        return None, None, "no final timing analysis after routing"
    if not any(FINISHED.match(text) for text in final):
        return None, None, "log ends before nextpnr finished"

    count = None
    count_index = None
    paths = []
    for index, text in enumerate(final):
        match = HOLD_COUNT.match(text)
        if match:
            if count is not None:
                return None, None, "two hold sections after routing"
            count = int(match.group(1))
            count_index = index
            continue
        match = HOLD_PATH.match(text)
        if match:
            clocks = match.group(3) or f"{match.group(4)} -> {match.group(5)}"
            paths.append((index, clocks))
            continue
        if "Hold/min" in text:
            return None, None, f"unparsed hold line: {text.strip()}"

    if count is None:
        if paths:
            return None, None, "hold paths without a violation count"
        return 0, None, "no hold violation"
    if count == 0 or len(paths) != min(count, SHOWN_PATHS) or paths[0][0] < count_index:
        return None, None, f"hold section lists {len(paths)} paths for {count} violations"

    # Paths are shown worst first, and the last total of a path is its hold slack.
    first, clocks = paths[0]
    slack = None
    for text in final[first + 1:]:
        match = PATH_STEP.match(text)
        if match:
            slack = float(match.group(2))
        elif text.startswith("Info:") and "ns logic" in text:
            break
    if slack is None:
        return None, None, "worst hold path has no delays"
    return count, slack, clocks


def hold_line(name, result):
    count, slack, detail = result
    if count is None:
        return f"hold {name}: unknown, {detail}"
    if count == 0:
        return f"hold {name}: 0 violations"
    return f"hold {name}: {count} violations, worst slack {slack:.2f} ns ({detail})"


# ----------------------------------------------------------------------------
# Run folders
# ----------------------------------------------------------------------------
def load(run):
    status_file = Path(run) / "status"
    report_file = Path(run) / "report.json"
    status = status_file.read_text().strip() if status_file.exists() else "missing"
    fmax = {}
    if report_file.exists():
        try:
            fmax = json.loads(report_file.read_text()).get("fmax", {})
        except ValueError:
            status = "unreadable"
    if status == "pass" and not fmax:
        status = "no report"
    hold = hold_result(Path(run) / "nextpnr.log")
    if status == "pass" and hold[0] != 0:
        status = "hold"
    return status, fmax, hold


def summary(runs):
    results = {run: load(run) for run in runs}
    clocks = sorted({clock for _, fmax, _ in results.values() for clock in fmax})

    width = max([len(c) for c in clocks] + [24])
    print(f"{'clock':<{width}}  {'target':>7}  " + "  ".join(f"{Path(r).name:>9}" for r in runs))
    for clock in clocks:
        target = next((f[clock]["constraint"] for _, f, _ in results.values() if clock in f), 0)
        cells = []
        for run in runs:
            entry = results[run][1].get(clock)
            cells.append(f"{entry['achieved']:9.1f}" if entry else f"{'-':>9}")
        print(f"{clock:<{width}}  {target:7.1f}  " + "  ".join(cells))
    holds = []
    for run in runs:
        count = results[run][2][0]
        holds.append(f"{'?' if count is None else count:>9}")
    print(f"{'hold violations':<{width}}  {'':>7}  " + "  ".join(holds))
    print(f"{'result':<{width}}  {'':>7}  " + "  ".join(f"{results[r][0]:>9}" for r in runs))
    for run in runs:
        print("pnr_summary: " + hold_line(Path(run).name, results[run][2]))

    committed = results[runs[0]][0] == "pass"
    others = sum(1 for run in runs[1:] if results[run][0] == "pass")
    verdict = committed and others >= 1
    print(f"pnr_summary: {'PASS' if verdict else 'FAIL'} committed seed "
          f"{'meets' if committed else 'misses'} timing, {others} of {len(runs) - 1} others meet it")
    return 0 if verdict else 1


def main():
    arguments = sys.argv[1:]
    if len(arguments) >= 2 and arguments[0] in ("--hold", "--bad"):
        status = 0
        for log in arguments[1:]:
            result = hold_result(log)
            print("pnr_summary: " + hold_line(log, result))
            clean = result[0] == 0
            if arguments[0] == "--bad" and clean:
                print(f"pnr_summary: bad log {log} passed")
                status = 1
            elif arguments[0] == "--hold" and not clean:
                status = 1
        return status
    if len(arguments) < 2 or arguments[0].startswith("-"):
        print(__doc__, file=sys.stderr)
        return 2
    return summary(arguments)


if __name__ == "__main__":
    sys.exit(main())
