#!/usr/bin/env python3
# ============================================================================
# mutants.py : planted-fault draw and run for CI
# ============================================================================
"""Planted faults.

  mutants.py draw --count N [--seed S] [--pool rtl|record|trace|lpf]   add rows to the table
  mutants.py run [--jobs J] [--only ID]                    plant each fault, run its check

Table columns (tab separated): id, file, anchor, operator, check, and an optional
status. The anchor is the stripped text of the line before the fault. When the line is
renamed, moved or rewritten, the anchor is updated by hand so that the same fault
follows it. Rows are never removed by this script.

A row whose status is "equivalent" stays in the table but is not required to be caught.
Its equivalence is proved again on every run with a Yosys induction proof of the
faulty module against the original, and a proof that fails counts as a failed row.
"""

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TABLE = os.path.join(ROOT, "tests", "mutations.tsv")
WORK = os.path.join(ROOT, "build", "mutants")

RTL_POOL = [
    "rtl/lane/lane_receiver.sv",
    "rtl/lane/elastic_buffer.sv",
    "rtl/lane/deletion_controller.sv",
    "rtl/lane/align_controller.sv",
    "rtl/lane/deskew_lane.sv",
]
TRACE_POOL = [
    "rtl/trace/trace_trigger.sv",
    "rtl/trace/trace_window.sv",
    "rtl/trace/trace_packer.sv",
    "rtl/trace/trace_crc.sv",
]
RECORD_POOL = TRACE_POOL + [
    "rtl/sdram/sdram_controller.sv",
    "rtl/sdram/ring_status.sv",
    "rtl/sdram/crossing_fifo.sv",
    "rtl/fpga/bridge_adapter.sv",
]
LPF_POOL = ["constraints/manresa.lpf"]

RTL_CHECK = "tb-all"
RECORD_CHECK = "tb-record"
LPF_CHECK = "pins"


# ----------------------------------------------------------------------------
# Fault operators
# ----------------------------------------------------------------------------
def op_eq_ne(line):
    match = re.search(r"==|!=", line)
    if not match:
        return None
    swap = "!=" if match.group(0) == "==" else "=="
    return line[:match.start()] + swap + line[match.end():]


def op_and_or(line):
    match = re.search(r"&&|\|\||(?<![&|<>=!])[&|](?![&|=])", line)
    if not match:
        return None
    swap = {"&&": "||", "||": "&&", "&": "|", "|": "&"}[match.group(0)]
    return line[:match.start()] + swap + line[match.end():]


def op_const_inc(line):
    match = re.search(r"(?<!['\w.])(\d+)(?![\w.'])", line)
    if not match:
        return None
    return line[:match.start()] + str(int(match.group(1)) + 1) + line[match.end():]


def op_negate_if(line):
    match = re.search(r"\bif\s*\((.*)\)", line)
    if not match:
        return None
    return line[:match.start(1)] + "!(" + match.group(1) + ")" + line[match.end(1):]


def op_lpf_iotype(line):
    match = re.search(r"IO_TYPE=(\w+)", line)
    if not match:
        return None
    swap = "LVCMOS25" if match.group(1) != "LVCMOS25" else "LVCMOS33"
    return line[:match.start(1)] + swap + line[match.end(1):]


OPERATORS = {
    "eq-ne": op_eq_ne,
    "and-or": op_and_or,
    "const-inc": op_const_inc,
    "negate-if": op_negate_if,
    "lpf-iotype": op_lpf_iotype,
}
RTL_OPERATORS = ["eq-ne", "and-or", "const-inc", "negate-if"]
LPF_OPERATORS = ["lpf-iotype"]


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
def read_table():
    rows = []
    if not os.path.exists(TABLE):
        return rows
    with open(TABLE) as table:
        for number, text in enumerate(table, 1):
            text = text.rstrip("\n")
            if not text or text.startswith("#"):
                continue
            fields = text.split("\t")
            if len(fields) not in (5, 6):
                sys.exit(f"mutants: {TABLE}:{number}: expected 5 or 6 fields, got {len(fields)}")
            row = dict(zip(("id", "file", "anchor", "operator", "check", "status"), fields))
            row.setdefault("status", "")
            if row["status"] not in ("", "equivalent"):
                sys.exit(f"mutants: {TABLE}:{number}: unknown status {row['status']}")
            rows.append(row)
    return rows


DECLARATION = re.compile(r"^(logic|wire|reg|localparam|parameter|input|output|typedef)\b")


def code_lines(path):
    comment = "#" if path.endswith(".lpf") else "//"
    with open(os.path.join(ROOT, path)) as source:
        for text in source:
            stripped = text.strip()
            if stripped and not stripped.startswith(comment):
                yield stripped


def drawable(path, text):
    # A declaration's width changes only what the lint sees, so it is not drawn.
    return path.endswith(".lpf") or not DECLARATION.match(text)


def draw(count, seed, pool_name):
    rows = read_table()
    used = {(row["file"], row["anchor"]) for row in rows}
    rng = random.Random(f"{seed}:{len(rows)}")
    pool, operators, check = {
        "rtl": (RTL_POOL, RTL_OPERATORS, RTL_CHECK),
        "record": (RECORD_POOL, RTL_OPERATORS, RECORD_CHECK),
        "trace": (TRACE_POOL, RTL_OPERATORS, RECORD_CHECK),
        "lpf": (LPF_POOL, LPF_OPERATORS, LPF_CHECK),
    }[pool_name]
    candidates = []
    for path in pool:
        lines = list(code_lines(path))
        unique = {text for text in lines if lines.count(text) == 1}
        for text in sorted(unique):
            applicable = [name for name in operators if OPERATORS[name](text) not in (None, text)]
            if applicable and (path, text) not in used and drawable(path, text):
                candidates.append((path, text, applicable))
    if len(candidates) < count:
        sys.exit("mutants: not enough candidate lines")
    added = []
    for path, text, applicable in rng.sample(candidates, count):
        operator = rng.choice(applicable)
        added.append({"id": f"M{len(rows) + len(added) + 1}", "file": path, "anchor": text,
                      "operator": operator, "check": check})
    new_file = not os.path.exists(TABLE)
    with open(TABLE, "a") as table:
        if new_file:
            table.write("# id\tfile\tanchor\toperator\tcheck\tstatus\n")
        for row in added:
            table.write("\t".join(row[key] for key in ("id", "file", "anchor", "operator", "check")) + "\n")
    for row in added:
        print(f"added {row['id']} {row['file']} {row['operator']}: {row['anchor']}")


# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
def copy_tree(destination):
    files = subprocess.run(["git", "ls-files", "-co", "--exclude-standard"], cwd=ROOT,
                           check=True, capture_output=True, text=True).stdout.split()
    for name in files:
        if name.startswith("build/") or not os.path.isfile(os.path.join(ROOT, name)):
            continue
        target = os.path.join(destination, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copy2(os.path.join(ROOT, name), target)


def plant(row, destination):
    path = os.path.join(destination, row["file"])
    with open(path) as source:
        lines = source.readlines()
    matches = [index for index, text in enumerate(lines) if text.strip() == row["anchor"]]
    if len(matches) != 1:
        return f"anchor found {len(matches)} times in {row['file']}"
    index = matches[0]
    indent = lines[index][:len(lines[index]) - len(lines[index].lstrip())]
    faulty = OPERATORS[row["operator"]](row["anchor"])
    if faulty in (None, row["anchor"]):
        return f"operator {row['operator']} does not apply"
    lines[index] = indent + faulty + "\n"
    with open(path, "w") as source:
        source.writelines(lines)
    return None


def check_commands(check):
    commands = []
    for part in check.split("+"):
        if part == "tb-all":
            commands.append(["make", "--no-print-directory", "tb-all"])
        elif part == "tb-record":
            # The record scenarios alone, for faults in the record path
            commands.append(["make", "--no-print-directory", "tb-all",
                             "TB_CASES=$(TB_RECORD_CASES)"])
        elif part == "pins":
            commands.append(["/usr/bin/python3", "scripts/check_pins.py", "constraints/manresa.lpf"])
        else:
            raise ValueError(f"unknown check {part}")
    return commands


def scenario_failures(destination):
    """Scenarios that tb-all listed as failing, or None when it wrote no summary."""
    path = os.path.join(destination, "build", "tb", "summary.txt")
    if not os.path.exists(path):
        return None
    with open(path) as summary:
        return {line.split()[1].rstrip(":") for line in summary if line.startswith("FAIL ")}


def run_checks(destination, check, baseline):
    """The first check that fails, or None."""
    env = dict(os.environ, TB_TIMEOUT=os.environ.get("TB_TIMEOUT", "900"))
    for command in check_commands(check):
        result = subprocess.run(command, cwd=destination, env=env, capture_output=True, text=True)
        if result.returncode == 0:
            continue
        # A scenario that already fails on the clean design is a listed miss and catches nothing.
        if "tb-all" in command and baseline is not None:
            failures = scenario_failures(destination)
            if failures and failures <= baseline:
                continue
            if failures:
                return "tb-all: " + " ".join(sorted(failures - baseline))
        return " ".join(command[-1:])
    return None


# ----------------------------------------------------------------------------
# Equivalence proof
# ----------------------------------------------------------------------------
PROOF_SCRIPT = """
read_rtlil {gold}
read_rtlil {gate}
equiv_make {module} {module}_faulty equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status -assert
"""


def prove_equivalent(row, destination):
    """Proves the faulty module equal to the original at its ports, None when proven."""
    with open(os.path.join(ROOT, row["file"])) as source:
        match = re.search(r"^module\s+(\w+)", source.read(), re.MULTILINE)
    if not match:
        return f"no module in {row['file']}"
    module = match.group(1)
    faulty = os.path.join(destination, row["file"])
    with open(faulty) as source:
        text = source.read()
    renamed = os.path.join(destination, "faulty_" + os.path.basename(row["file"]))
    with open(renamed, "w") as target:
        target.write(re.sub(rf"^module\s+{module}\b", f"module {module}_faulty", text,
                            count=1, flags=re.MULTILINE))
    package = os.path.join(ROOT, "rtl", "pkg", "manresa_pkg.sv")
    netlists = {}
    for name, path, top in (("gold", os.path.join(ROOT, row["file"]), module),
                            ("gate", renamed, module + "_faulty")):
        netlists[name] = os.path.join(destination, name + ".il")
        result = subprocess.run(
            ["yosys", "-q", "-p", f"read_slang {package} {path} --top {top}; proc; flatten; "
             f"async2sync; opt_clean; write_rtlil {netlists[name]}"],
            capture_output=True, text=True)
        if result.returncode != 0:
            return f"yosys could not read the {name} module"
    script = PROOF_SCRIPT.format(module=module, **netlists)
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        return "equivalence not proven"
    return None


def run_one(row, baseline):
    destination = os.path.join(WORK, row["id"])
    shutil.rmtree(destination, ignore_errors=True)
    copy_tree(destination)
    problem = plant(row, destination)
    if problem:
        return row, "ERROR", problem
    if row["status"] == "equivalent":
        problem = prove_equivalent(row, destination)
        if problem:
            return row, "ERROR", problem
        return row, "EQUIV", "proven equal at the module ports, not required to be caught"
    failed = run_checks(destination, row["check"], baseline)
    if failed:
        return row, "CAUGHT", failed
    return row, "SURVIVED", "every check passed"


def clean_misses():
    """Scenarios that fail on the unplanted design."""
    destination = os.path.join(WORK, "clean")
    shutil.rmtree(destination, ignore_errors=True)
    copy_tree(destination)
    subprocess.run(["make", "--no-print-directory", "tb-all"], cwd=destination,
                   env=dict(os.environ, TB_TIMEOUT=os.environ.get("TB_TIMEOUT", "900")),
                   capture_output=True, text=True)
    failures = scenario_failures(destination)
    if failures is None:
        sys.exit("mutants: tb-all on the clean design wrote no summary")
    print("mutants: misses on the clean design: %s" % (" ".join(sorted(failures)) or "none"))
    return failures


def run(jobs, only):
    rows = [row for row in read_table() if not only or row["id"] in only]
    if not rows:
        sys.exit("mutants: no rows to run")
    baseline = None
    if any("tb-all" in row["check"].split("+") for row in rows):
        baseline = clean_misses()
    caught = 0
    equivalent = 0
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        for row, verdict, detail in pool.map(lambda row: run_one(row, baseline), rows):
            print(f"{verdict:8s} {row['id']} {row['file']} {row['operator']}: {detail}")
            caught += verdict == "CAUGHT"
            equivalent += verdict == "EQUIV"
    failed = len(rows) - caught - equivalent
    print(f"mutants: {caught} passed, {failed} failed, {equivalent} skipped")
    return 0 if failed == 0 else 1


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    draw_parser = sub.add_parser("draw")
    draw_parser.add_argument("--count", type=int, required=True)
    draw_parser.add_argument("--seed", default="manresa")
    draw_parser.add_argument("--pool", choices=("rtl", "record", "trace", "lpf"), default="rtl")
    run_parser = sub.add_parser("run")
    run_parser.add_argument("--jobs", type=int, default=4)
    run_parser.add_argument("--only", nargs="*")
    args = parser.parse_args()
    if args.command == "draw":
        draw(args.count, args.seed, args.pool)
        return 0
    return run(args.jobs, args.only)


if __name__ == "__main__":
    sys.exit(main())
