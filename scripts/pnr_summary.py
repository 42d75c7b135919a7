#!/usr/bin/python3
# ============================================================================
# pnr_summary.py : clock results of place-and-route runs side by side
# ============================================================================
# usage: pnr_summary.py COMMITTED_RUN OTHER_RUN...

import json
import sys
from pathlib import Path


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
    return status, fmax


def main():
    runs = sys.argv[1:]
    if len(runs) < 2:
        print("usage: pnr_summary.py COMMITTED_RUN OTHER_RUN...", file=sys.stderr)
        return 2
    results = {run: load(run) for run in runs}
    clocks = sorted({clock for _, fmax in results.values() for clock in fmax})

    width = max([len(c) for c in clocks] + [24])
    print(f"{'clock':<{width}}  {'target':>7}  " + "  ".join(f"{Path(r).name:>9}" for r in runs))
    for clock in clocks:
        target = next((f[clock]["constraint"] for _, f in results.values() if clock in f), 0)
        cells = []
        for run in runs:
            entry = results[run][1].get(clock)
            cells.append(f"{entry['achieved']:9.1f}" if entry else f"{'-':>9}")
        print(f"{clock:<{width}}  {target:7.1f}  " + "  ".join(cells))
    print(f"{'result':<{width}}  {'':>7}  " + "  ".join(f"{results[r][0]:>9}" for r in runs))

    committed = results[runs[0]][0] == "pass"
    others = sum(1 for run in runs[1:] if results[run][0] == "pass")
    verdict = committed and others >= 1
    print(f"pnr_summary: {'PASS' if verdict else 'FAIL'} committed seed "
          f"{'meets' if committed else 'misses'} timing, {others} of {len(runs) - 1} others meet it")
    return 0 if verdict else 1


if __name__ == "__main__":
    sys.exit(main())
