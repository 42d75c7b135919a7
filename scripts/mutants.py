#!/usr/bin/env python3
# ============================================================================
# mutants.py : planted-fault draw and run for CI
# ============================================================================
"""Planted faults.

  mutants.py draw --count N [--seed S] [--pool rtl|record|trace|stamp|lpf] [--since REV]
                                                                       add rows to the table
  mutants.py run [--jobs J] [--only ID ...] [--table T] [--baseline S]  plant and check

Table columns (tab separated): id, file, anchor, operator, check, and an optional
status. The anchor is the stripped text of the line before the fault. When the line is
renamed, moved or rewritten, the anchor is updated by hand so that the same fault
follows it. Rows are never removed by this script.

With --since, only lines that the change since REV added are drawn, so that new
logic gets its own rows.

The run takes the clean design's results from the summary of tb-all (build/tb/summary.txt
unless --baseline is given), which must hold every scenario and be newer than the
sources. Every fault is planted in its own copy, and the faults run side by side in J
slots. A fault stops at the first scenario that fails for it and passes on the clean
design, and its remaining scenarios are killed. A faulty design that does not build
fails the run, because such a row must leave the table.

A row whose status is "equivalent" stays in the table but is not required to be caught.
Its equivalence is proved again on every run with a Yosys induction proof of the
faulty module against the original, and a proof that fails counts as a failed row.
"""

import argparse
import os
import random
import re
import shutil
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TABLE = os.path.join(ROOT, "tests", "mutations.tsv")
WORK = os.path.join(ROOT, "build", "mutants")

RTL_POOL = [
    "rtl/common/gray_fifo.sv",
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
    "rtl/common/small_fifo.sv",
    "rtl/fpga/bridge_adapter.sv",
]
STAMP_POOL = [
    "rtl/lane/lane_path.sv",
    "rtl/lane/deskew_lane.sv",
    "rtl/trace/trace_trigger.sv",
    "rtl/trace/trace_window.sv",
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
def read_table(path=TABLE):
    rows = []
    if not os.path.exists(path):
        return rows
    with open(path) as table:
        for number, text in enumerate(table, 1):
            text = text.rstrip("\n")
            if not text or text.startswith("#"):
                continue
            fields = text.split("\t")
            if len(fields) not in (5, 6):
                sys.exit(f"mutants: {path}:{number}: expected 5 or 6 fields, got {len(fields)}")
            row = dict(zip(("id", "file", "anchor", "operator", "check", "status"), fields))
            row.setdefault("status", "")
            if row["status"] not in ("", "equivalent"):
                sys.exit(f"mutants: {path}:{number}: unknown status {row['status']}")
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


def added_lines(path, since):
    """Stripped lines that the change since a revision added to a file."""
    result = subprocess.run(["git", "diff", "-U0", since, "--", path], cwd=ROOT,
                            capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"mutants: git diff {since} -- {path} failed: {result.stderr.strip()}")
    return {text[1:].strip() for text in result.stdout.splitlines()
            if text.startswith("+") and not text.startswith("+++")}


def draw(count, seed, pool_name, since=None):
    rows = read_table()
    used = {(row["file"], row["anchor"]) for row in rows}
    rng = random.Random(f"{seed}:{len(rows)}")
    pool, operators, check = {
        "rtl": (RTL_POOL, RTL_OPERATORS, RTL_CHECK),
        "record": (RECORD_POOL, RTL_OPERATORS, RECORD_CHECK),
        "trace": (TRACE_POOL, RTL_OPERATORS, RECORD_CHECK),
        "stamp": (STAMP_POOL, RTL_OPERATORS, RECORD_CHECK),
        "lpf": (LPF_POOL, LPF_OPERATORS, LPF_CHECK),
    }[pool_name]
    candidates = []
    for path in pool:
        lines = list(code_lines(path))
        unique = {text for text in lines if lines.count(text) == 1}
        if since is not None:
            unique &= added_lines(path, since)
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
# Baseline
# ----------------------------------------------------------------------------
SUMMARY = os.path.join(ROOT, "build", "tb", "summary.txt")
RESULT = re.compile(r"^(PASS|FAIL) (tb_\S+?): (.*)$")
HARNESS_SECONDS = re.compile(r" in (\d+) s\b")


def scenario_list(target):
    result = subprocess.run(["make", "-s", "--no-print-directory", target], cwd=ROOT,
                            capture_output=True, text=True)
    names = [os.path.basename(path)[:-len(".json")] for path in result.stdout.split()]
    if result.returncode != 0 or not names:
        sys.exit(f"mutants: make {target} gave no scenarios")
    return names


def read_baseline(path, scenarios):
    """Failures and harness seconds of the clean design from tb-all's own summary."""
    if not os.path.exists(path):
        sys.exit(f"mutants: no baseline {path}; make mutants runs tb-all first")
    results = {}
    with open(path) as summary:
        for line in summary:
            match = RESULT.match(line.rstrip("\n"))
            if match:
                seconds = HARNESS_SECONDS.search(match.group(3))
                results[match.group(2)] = (match.group(1), int(seconds.group(1)) if seconds else None)
    missing = [name for name in scenarios if name not in results]
    if missing:
        sys.exit(f"mutants: baseline {path} lacks {len(missing)} scenarios ({missing[0]} first)")
    newest = max(os.path.getmtime(os.path.join(ROOT, name)) for name in source_files()
                 if name.startswith(("rtl/", "tb/", "tests/cases/tb_", "model/")))
    if os.path.getmtime(path) < newest:
        sys.exit(f"mutants: baseline {path} is older than the sources; run make tb-all")
    failures = {name for name, (verdict, _) in results.items() if verdict == "FAIL"}
    seconds = {name: value for name, (_, value) in results.items() if value is not None}
    print("mutants: misses on the clean design: %s" % (" ".join(sorted(failures)) or "none"))
    return failures, seconds


# ----------------------------------------------------------------------------
# Equivalence proof
# ----------------------------------------------------------------------------
CELL_FILES = sorted(os.path.join(ROOT, "rtl", "cells", "behav", name)
                    for name in os.listdir(os.path.join(ROOT, "rtl", "cells", "behav")))
CELL_MODULES = [os.path.basename(name)[:-len(".sv")] for name in CELL_FILES]
COMMON_DIR = os.path.join(ROOT, "rtl", "common")
COMMON_FILES = sorted(os.path.join(COMMON_DIR, name) for name in os.listdir(COMMON_DIR))

# Wrapper cells are cut out, their outputs becoming inputs shared by both designs and
# their inputs outputs to compare. Bits are split so that a widened signal still pairs
# with the original bit by bit.
READ_SCRIPT = """
read_slang {package} {cells} {common} {source} --top {top} {blackboxes}
proc
flatten
memory -nomap
memory_map
expose -evert {cell_types}
opt_dff
async2sync
opt_clean
splitnets
write_rtlil {netlist}
"""

PROOF_SCRIPT = """
read_rtlil {gold}
read_rtlil {gate}
equiv_make {module} {module}_faulty equiv
hierarchy -top equiv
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
    # Shared modules below the unit are read whole, except the faulty file itself
    common = " ".join(name for name in COMMON_FILES if name != os.path.join(ROOT, row["file"]))
    netlists = {}
    for name, path, top in (("gold", os.path.join(ROOT, row["file"]), module),
                            ("gate", renamed, module + "_faulty")):
        netlists[name] = os.path.join(destination, name + ".il")
        script = READ_SCRIPT.format(
            package=os.path.join(ROOT, "rtl", "pkg", "manresa_pkg.sv"), cells=" ".join(CELL_FILES),
            common=common, source=path, top=top, netlist=netlists[name],
            blackboxes=" ".join(f"--blackboxed-module {cell}" for cell in CELL_MODULES),
            cell_types=" ".join(f"t:{cell}" for cell in CELL_MODULES))
        result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
        if result.returncode != 0:
            return f"yosys could not read the {name} module"
    script = PROOF_SCRIPT.format(module=module, **netlists)
    result = subprocess.run(["yosys", "-q", "-l", os.path.join(destination, "proof.log"),
                             "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        return f"equivalence not proven (log {os.path.join(destination, 'proof.log')})"
    return None


# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
def source_files():
    files = subprocess.run(["git", "ls-files", "-co", "--exclude-standard"], cwd=ROOT,
                           check=True, capture_output=True, text=True).stdout.split()
    return [name for name in files
            if not name.startswith("build/") and os.path.isfile(os.path.join(ROOT, name))]


def copy_tree(destination):
    for name in source_files():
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


def check_pins(destination):
    result = subprocess.run(["/usr/bin/python3", "scripts/check_pins.py", "constraints/manresa.lpf"],
                            cwd=destination, capture_output=True, text=True)
    return "pins" if result.returncode != 0 else None


class Fault:
    """One planted row: its copy, the work left and the processes it runs."""

    def __init__(self, row, prefix):
        self.row = row
        self.destination = os.path.join(WORK, prefix + row["id"])
        self.steps = []
        self.scenarios = []
        self.running = []
        self.verdict = None
        self.detail = ""
        self.runs = 0
        self.started = time.monotonic()

    def decide(self, verdict, detail):
        self.verdict = verdict
        self.detail = detail
        self.steps = []
        self.scenarios = []
        for job in self.running:
            job.stop()
        seconds = time.monotonic() - self.started
        row = self.row
        print(f"{verdict:8s} {row['id']} {row['file']} {row['operator']}: {detail} "
              f"({self.runs} scenarios started, after {seconds:.0f} s)", flush=True)


class Job:
    """A process or a Python call that holds one slot."""

    def __init__(self, fault, kind, scenario=None, command=None, call=None, env=None):
        self.fault = fault
        self.kind = kind
        self.scenario = scenario
        self.future = None
        self.process = None
        if call is not None:
            self.future = CALLS.submit(call)
        else:
            name = f"{kind}-{scenario}.out" if scenario else f"{kind}.out"
            self.output = open(os.path.join(fault.destination, name), "w+")
            self.process = subprocess.Popen(command, cwd=fault.destination, env=env,
                                            stdout=self.output, stderr=subprocess.STDOUT,
                                            start_new_session=True)

    def done(self):
        return self.future.done() if self.future else self.process.poll() is not None

    def stop(self):
        # The process group holds the harness and the checker; timeout passes the
        # signal on to the simulator.
        if self.process and self.process.poll() is None:
            try:
                os.killpg(self.process.pid, signal.SIGTERM)
                self.process.wait(timeout=20)
            except subprocess.TimeoutExpired:
                os.killpg(self.process.pid, signal.SIGKILL)
                self.process.wait()
            except ProcessLookupError:
                pass

    def text(self):
        self.output.seek(0)
        return self.output.read()


CALLS = ThreadPoolExecutor(max_workers=4)


def start_next(faults, turn, baseline_seconds, build_jobs):
    """Starts the next piece of work, taking the faults in turn, or returns None."""
    for step in range(len(faults)):
        fault = faults[(turn + step) % len(faults)]
        if fault.verdict or any(job.kind != "scenario" for job in fault.running):
            continue
        if fault.steps:
            kind = fault.steps.pop(0)
            if kind == "prove":
                return Job(fault, kind, call=lambda fault=fault: prove_equivalent(fault.row, fault.destination))
            if kind == "pins":
                return Job(fault, kind, call=lambda fault=fault: check_pins(fault.destination))
            # The faults build side by side, each with its share of the cores.
            env = dict(os.environ, TB_BUILD_JOBS=str(build_jobs))
            return Job(fault, kind, command=["tb/top/build_sim.sh"], env=env)
        if fault.scenarios:
            scenario = fault.scenarios.pop(0)
            seconds = baseline_seconds.get(scenario, 60)
            # A fault that hangs the simulation is caught by the timeout, which is held
            # well above the clean run's time so that machine load does not trip it.
            env = dict(os.environ, TB_TIMEOUT=str(max(180, 8 * seconds)))
            fault.runs += 1
            return Job(fault, "scenario", scenario=scenario, env=env,
                       command=["scripts/run_case.sh", "-q", f"tests/cases/{scenario}.json"])
    return None


def finish(job, baseline_failures):
    fault = job.fault
    fault.running.remove(job)
    if fault.verdict:
        return
    if job.kind == "prove":
        problem = job.future.result()
        if problem:
            fault.decide("ERROR", problem)
        else:
            fault.decide("EQUIV", "proven equal at the module ports, not required to be caught")
        return
    if job.kind == "pins":
        if job.future.result():
            fault.decide("CAUGHT", job.future.result())
            return
    elif job.kind == "build":
        if job.process.returncode != 0:
            fault.decide("ERROR", "the faulty design does not build, so the row must leave "
                         f"the table (log {fault.destination}/build.out)")
            return
    else:
        line = job.text().strip().splitlines()[-1:] or [""]
        match = RESULT.match(line[0])
        if not match:
            fault.decide("ERROR", f"{job.scenario} gave no result ({job.output.name})")
            return
        if match.group(1) == "FAIL" and job.scenario not in baseline_failures:
            detail = match.group(3).replace("(log build/", f"(log {fault.destination}/build/")
            fault.decide("CAUGHT", f"{job.scenario}: {detail}")
            return
    if not fault.steps and not fault.scenarios and not fault.running:
        fault.decide("SURVIVED", "every check passed")


def run(jobs, only, table, baseline):
    rows = [row for row in read_table(table) if not only or row["id"] in only]
    prefix = "" if os.path.abspath(table) == TABLE else os.path.basename(table).split(".")[0] + "-"
    if not rows:
        sys.exit("mutants: no rows to run")
    sets = {RTL_CHECK: scenario_list("tb-cases"), RECORD_CHECK: scenario_list("tb-record-cases")}
    baseline_failures, baseline_seconds = set(), {}
    if any(part in sets for row in rows if row["status"] != "equivalent"
           for part in row["check"].split("+")):
        baseline_failures, baseline_seconds = read_baseline(baseline, sets[RTL_CHECK])
    faults = []
    for row in rows:
        fault = Fault(row, prefix)
        faults.append(fault)
        shutil.rmtree(fault.destination, ignore_errors=True)
        copy_tree(fault.destination)
        problem = plant(row, fault.destination)
        if problem:
            fault.decide("ERROR", problem)
            continue
        if row["status"] == "equivalent":
            fault.steps = ["prove"]
            continue
        scenarios = set()
        for part in row["check"].split("+"):
            if part == LPF_CHECK:
                fault.steps.append("pins")
            elif part in sets:
                scenarios.update(sets[part])
            else:
                sys.exit(f"mutants: {row['id']}: unknown check {part}")
        if scenarios:
            # A scenario that fails on the clean design is a listed miss and catches
            # nothing. The shortest run first, so a caught fault stops early.
            fault.steps.append("build")
            fault.scenarios = sorted(scenarios - baseline_failures,
                                     key=lambda name: (baseline_seconds.get(name, 60), name))

    running = []
    turn = 0
    build_jobs = max(1, (os.cpu_count() or 1) // jobs)
    try:
        while any(fault.verdict is None for fault in faults) or running:
            while len(running) < jobs:
                job = start_next(faults, turn, baseline_seconds, build_jobs)
                if job is None:
                    break
                turn += 1
                job.fault.running.append(job)
                running.append(job)
            for job in [job for job in running if job.done()]:
                running.remove(job)
                finish(job, baseline_failures)
            time.sleep(0.2)
    finally:
        for job in running:
            job.stop()
        CALLS.shutdown()

    caught = sum(fault.verdict == "CAUGHT" for fault in faults)
    equivalent = sum(fault.verdict == "EQUIV" for fault in faults)
    failed = len(faults) - caught - equivalent
    print(f"mutants: {caught} caught, {failed} failed, {equivalent} proven equivalent")
    return 0 if failed == 0 else 1


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    draw_parser = sub.add_parser("draw")
    draw_parser.add_argument("--count", type=int, required=True)
    draw_parser.add_argument("--seed", default="manresa")
    draw_parser.add_argument("--pool", choices=("rtl", "record", "trace", "stamp", "lpf"),
                             default="rtl")
    draw_parser.add_argument("--since", help="draw only lines added since this revision")
    run_parser = sub.add_parser("run")
    run_parser.add_argument("--jobs", type=int, default=4)
    run_parser.add_argument("--only", nargs="*")
    run_parser.add_argument("--table", default=TABLE)
    run_parser.add_argument("--baseline", default=SUMMARY)
    args = parser.parse_args()
    if args.command == "draw":
        draw(args.count, args.seed, args.pool, args.since)
        return 0
    return run(args.jobs, args.only, args.table, args.baseline)


if __name__ == "__main__":
    sys.exit(main())
