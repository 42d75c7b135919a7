#!/usr/bin/env python3
# ============================================================================
# judge_summary.py : scenario summary against the listed misses
# ============================================================================
"""Usage: judge_summary.py SUMMARY MISSES [EXPECTED_RUNS]

Passes when every failing run of SUMMARY belongs to a scenario listed in MISSES,
every passing run carries the convergence check's verdict and, when EXPECTED_RUNS is
given, the summary holds that many results. A listed miss stays in the scenario set and
is run every time; its failure is reported, not hidden.
"""

import re
import sys

RESULT = re.compile(r"^(PASS|FAIL) (tb_\S+?):")
SEEDED = re.compile(r"-s\d+$")
CONVERGENCE = re.compile(r"convergence (judged|outside the specification|failed|not decided)")


def read_misses(path):
    misses = {}
    with open(path) as table:
        for line in table:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            name, _, reason = line.partition(" ")
            if not reason.strip():
                raise ValueError("%s: miss %s has no reason" % (path, name))
            misses[name] = reason.strip()
    return misses


def judge(summary_path, misses_path, expected=None):
    misses = read_misses(misses_path)
    results = []
    verdicts = {}
    undecided = []
    with open(summary_path) as summary:
        for line in summary:
            match = RESULT.match(line)
            if match:
                results.append((match.group(1), match.group(2)))
                found = CONVERGENCE.search(line)
                verdict = found.group(1) if found else "not decided"
                verdicts[verdict] = verdicts.get(verdict, 0) + 1
                if match.group(1) == "PASS" and verdict not in ("judged", "outside the specification"):
                    undecided.append(match.group(2))
    problems = []
    for name in undecided:
        problems.append("%s passes without a convergence verdict" % name)
    if results:
        print("judge_summary: convergence judged in %d of %d runs, %d with the pins outside "
              "the specification to the end, %d failed, %d not decided"
              % (verdicts.get("judged", 0), len(results),
                 verdicts.get("outside the specification", 0), verdicts.get("failed", 0),
                 verdicts.get("not decided", 0)))
    if not results:
        problems.append("no results in %s" % summary_path)
    if expected is not None and len(results) != expected:
        problems.append("%d results, expected %d" % (len(results), expected))
    failed = sorted({name for verdict, name in results if verdict == "FAIL"})
    listed_failures = set()
    for name in failed:
        # A listed scenario covers its runs at every seed; a listed seeded run
        # (name-sOFFSET) covers that run alone.
        listed = name if name in misses else SEEDED.sub("", name)
        if listed in misses:
            listed_failures.add(listed)
            print("judge_summary: listed miss %s fails: %s" % (name, misses[listed]))
        else:
            problems.append("%s fails and is not a listed miss" % name)
    for name in sorted(set(misses) - listed_failures):
        if any(result_name == name or SEEDED.sub("", result_name) == name
               for _, result_name in results):
            print("judge_summary: listed miss %s passes in this run" % name)
    return problems


def main(argv):
    if len(argv) not in (3, 4):
        sys.exit(__doc__)
    expected = int(argv[3]) if len(argv) == 4 else None
    try:
        problems = judge(argv[1], argv[2], expected)
    except (OSError, ValueError) as error:
        problems = [str(error)]
    for problem in problems:
        print("judge_summary: FAIL %s" % problem)
    if not problems:
        print("judge_summary: PASS every failure is a listed miss")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
