#!/usr/bin/python3
# ============================================================================
# unit_growth.py : unit resource growth between two commits
# ============================================================================

import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LIMIT_PERCENT = 10.0

# Module, description, and whether the growth limit applies (the others are
# reference rows)
UNITS = (
    ("lane_receiver", "lane receiver and block lock", True),
    ("elastic_buffer", "elastic buffer with SKP removal", True),
    ("deskew_lane", "deskew FIFO, compare, counters, generator", True),
    ("deletion_controller", "deletion controller", True),
    ("align_controller", "deskew alignment controller", True),
    ("trace_unit", "trace, trigger and record builder", True),
    ("lane_path", "whole 16-lane path", False),
    ("capture_core", "whole subsystem", False),
)
UNIT_NAMES = tuple(name for name, _, _ in UNITS)

# A TRELLIS_DPR16X4 is packed as four LUT4 of RAM in two slices plus a write-port
# slice whose two LUT4 cannot take logic, so it costs six.
LUT_WEIGHTS = {"LUT4": 1, "CCU2C": 2, "TRELLIS_DPR16X4": 6, "DPR16X4C": 6, "SPR16X4C": 6}
FABRIC_FFS = ("TRELLIS_FF",)
IO_FFS = ("IFS1P3BX", "IFS1P3DX", "IFS1P3IX", "IFS1P3JX", "OFS1P3BX", "OFS1P3DX", "OFS1P3IX",
          "OFS1P3JX")
BLOCK_RAMS = ("DP16KD", "PDPW16KD")
COUNTED = set(LUT_WEIGHTS) | set(FABRIC_FFS) | set(IO_FFS) | set(BLOCK_RAMS)

DEFINITIONS = {
    "luts": "LUT4 + 2 x CCU2C + 6 x TRELLIS_DPR16X4 (four RAM LUT4 and the two of its "
            "write-port slice)",
    "ffs": "TRELLIS_FF + IFS1P3*/OFS1P3* I/O registers",
    "rams": "DP16KD + PDPW16KD",
}

# Lines of a Yosys stat report
SECTION = re.compile(r"^=== (.+) ===$")
COUNT = re.compile(r"^\s+(\d+)\s+(\S.*?)\s*$")
PASS_TITLE = re.compile(r"^\d+(\.\d+)*\. Printing statistics\.$")
FRAME = re.compile(r"^\s+(\+-+Local Count, excluding submodules\.|\|)\s*$")
SUMMARY = ("wires", "wire bits", "public wires", "public wire bits", "ports", "port bits",
           "cells", "memories", "memory bits", "processes")
UNMAPPED = ("memories", "memory bits", "processes")


class StatError(Exception):
    pass


class GrowthError(Exception):
    pass


# ----------------------------------------------------------------------------
# Stat report of one unit
# ----------------------------------------------------------------------------
def parse_stat(text, unit, source="stat"):
    """Cell counts of the flattened unit; StatError on anything not understood."""
    sections = []
    summary = {}
    cells = {}
    for number, line in enumerate(text.splitlines(), 1):
        where = f"{source}:{number}"
        if not line.strip() or PASS_TITLE.match(line) or FRAME.match(line):
            continue

        match = SECTION.match(line)
        if match:
            sections.append(match.group(1))
            if len(sections) > 1:
                raise StatError(f"{where}: second module section '{match.group(1)}', "
                                f"the unit is not flattened")
            continue

        match = COUNT.match(line)
        if not match or not sections:
            raise StatError(f"{where}: unparsed line '{line.strip()}'")
        value, label = int(match.group(1)), match.group(2)
        if label in SUMMARY:
            summary[label] = value
        elif "cells" not in summary:
            raise StatError(f"{where}: cell type '{label}' before the cell count")
        elif label.startswith("$") or label.startswith("\\$"):
            raise StatError(f"{where}: unmapped cell type '{label}'")
        elif label not in COUNTED:
            raise StatError(f"{where}: cell type '{label}' is not counted by this script")
        elif label in cells:
            raise StatError(f"{where}: cell type '{label}' listed twice")
        else:
            cells[label] = value

    if not sections:
        raise StatError(f"{source}: no module section, synthesis did not reach stat")
    if sections[0] != unit:
        raise StatError(f"{source}: section is '{sections[0]}', expected '{unit}'")
    if "cells" not in summary:
        raise StatError(f"{source}: no cell count in section '{unit}'")
    for label in UNMAPPED:
        if summary.get(label, 0):
            raise StatError(f"{source}: {summary[label]} {label} left unmapped")
    if sum(cells.values()) != summary["cells"]:
        raise StatError(f"{source}: cell types add up to {sum(cells.values())}, "
                        f"the section counts {summary['cells']}")
    return cells


def resources(cells):
    return {
        "luts": sum(cells.get(kind, 0) * weight for kind, weight in LUT_WEIGHTS.items()),
        "ffs": sum(cells.get(kind, 0) for kind in FABRIC_FFS + IO_FFS),
        "io_ffs": sum(cells.get(kind, 0) for kind in IO_FFS),
        "rams": sum(cells.get(kind, 0) for kind in BLOCK_RAMS),
        "cells": dict(sorted(cells.items())),
    }


def read_stat(path, unit):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise StatError(f"cannot read {path}: {error.strerror}") from None
    return resources(parse_stat(text, unit, str(path)))


# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------
def growth_percent(base, new):
    """Growth in per cent, None when a zero grows."""
    if base == 0:
        return 0.0 if new == 0 else None
    return 100.0 * (new - base) / base


def verdict(base, new):
    growth = growth_percent(base, new)
    return "pass" if growth is not None and growth < LIMIT_PERCENT else "FAIL"


def judge(base_counts, new_counts):
    """One row per unit, and whether every unit under the limit passes."""
    rows = []
    for unit, description, limited in UNITS:
        base, new = base_counts[unit], new_counts[unit]
        row = {
            "unit": unit,
            "description": description,
            "limited": limited,
            "base": base,
            "new": new,
            "growth_percent": {kind: growth_percent(base[kind], new[kind])
                               for kind in ("luts", "ffs", "rams")},
            "verdict": {kind: verdict(base[kind], new[kind]) for kind in ("luts", "rams")},
        }
        if base["luts"] == 0:
            raise GrowthError(f"{unit}: the base has no LUTs, so its growth is undefined")
        rows.append(row)
    passed = all(row["verdict"][kind] == "pass"
                 for row in rows if row["limited"] for kind in ("luts", "rams"))
    return rows, passed


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def percent_text(value):
    return "from 0" if value is None else f"{value:+.2f}"


def table(rows):
    header = ("unit", "LUT base", "LUT new", "LUT %", "LUT", "FF base", "FF new", "FF %",
              "RAM base", "RAM new", "RAM %", "RAM")
    lines = ["%-20s %9s %9s %8s %5s %9s %9s %8s %8s %8s %7s %5s" % header]
    for row in rows:
        base, new, growth = row["base"], row["new"], row["growth_percent"]
        if row["limited"]:
            lut_verdict, ram_verdict = row["verdict"]["luts"], row["verdict"]["rams"]
        else:
            lut_verdict = ram_verdict = "ref"
        lines.append("%-20s %9d %9d %8s %5s %9d %9d %8s %8d %8d %7s %5s" % (
            row["unit"], base["luts"], new["luts"], percent_text(growth["luts"]), lut_verdict,
            base["ffs"], new["ffs"], percent_text(growth["ffs"]),
            base["rams"], new["rams"], percent_text(growth["rams"]), ram_verdict))
    return lines


def report(rows, passed, sources, build, seconds):
    lines = [
        f"unit-growth: base {sources['base']['label']}",
        f"unit-growth: new  {sources['new']['label']}",
        f"unit-growth: synthesis {sources['synth']}",
        f"unit-growth: LUTs = {DEFINITIONS['luts']}",
        f"unit-growth: FFs  = {DEFINITIONS['ffs']}",
        f"unit-growth: RAMs = {DEFINITIONS['rams']}",
        "unit-growth: deskew_lane holds the expected-stream generator and its RAM; "
        "lane units are one instance of 16",
        "",
    ]
    lines += table(rows)
    lines.append("")

    io_ffs = sum(row[side]["io_ffs"] for row in rows for side in ("base", "new"))
    lines.append(f"unit-growth: I/O registers among the FFs: {io_ffs or 'none'}")
    core = next(row for row in rows if row["unit"] == "capture_core")
    lines.append("unit-growth: subsystem totals (capture_core): base %d LUTs, %d FFs, %d RAMs, "
                 "new %d LUTs, %d FFs, %d RAMs" % (
                     core["base"]["luts"], core["base"]["ffs"], core["base"]["rams"],
                     core["new"]["luts"], core["new"]["ffs"], core["new"]["rams"]))
    failed = [f"{row['unit']} {kind.rstrip('s').upper()}" for row in rows if row["limited"]
              for kind in ("luts", "rams") if row["verdict"][kind] != "pass"]
    if passed:
        lines.append(f"unit-growth: pass, every limited unit grows under {LIMIT_PERCENT:.0f} %")
    else:
        lines.append(f"unit-growth: FAIL, {LIMIT_PERCENT:.0f} % or more: {', '.join(failed)}")
    if seconds is not None:
        lines.append(f"unit-growth: {seconds:.0f} s")
    text = "\n".join(lines) + "\n"

    build.mkdir(parents=True, exist_ok=True)
    (build / "unit_growth.txt").write_text(text)
    record = {"sources": sources, "definitions": DEFINITIONS, "limit_percent": LIMIT_PERCENT,
              "units": rows, "pass": passed, "seconds": seconds}
    (build / "unit_growth.json").write_text(json.dumps(record, indent=2) + "\n")
    return text


# ----------------------------------------------------------------------------
# Exports
# ----------------------------------------------------------------------------
def git(*arguments, **options):
    return subprocess.run(["git", "-C", str(ROOT), *arguments], check=True,
                          capture_output=True, text=True, **options).stdout


def resolve(revision):
    try:
        return git("rev-parse", "--verify", "--quiet", revision + "^{commit}").strip()
    except subprocess.CalledProcessError:
        raise GrowthError(f"'{revision}' is not a commit of this repository") from None


def dirty_sources():
    return git("status", "--porcelain", "--untracked-files=all", "--",
               "rtl", "mk/fpga.mk", "scripts/synth.sh").splitlines()


def pipe_to_tar(producer, destination):
    """Run producer (a tar writer) into tar -x in destination."""
    destination.mkdir(parents=True)
    writer = subprocess.Popen(producer, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.PIPE)
    reader = subprocess.run(["tar", "-x", "-C", str(destination)], stdin=writer.stdout,
                            capture_output=True, text=True)
    writer.stdout.close()
    writer_error = writer.stderr.read().decode(errors="replace")
    if writer.wait() != 0 or reader.returncode != 0:
        raise GrowthError(f"export into {destination} failed: {writer_error}{reader.stderr}".strip())


def export_commit(commit, destination):
    pipe_to_tar(["git", "archive", "--format=tar", commit], destination)


def export_worktree(destination):
    listed = git("ls-files", "-z", "--cached", "--others", "--exclude-standard").split("\0")
    files = "\0".join(name for name in listed if name and (ROOT / name).is_file())
    destination.mkdir(parents=True)
    packer = subprocess.run(["tar", "-c", "--null", "-T", "-", "-f", "-"], cwd=ROOT,
                            input=files.encode(), capture_output=True)
    if packer.returncode != 0:
        raise GrowthError(f"export of the working tree failed: "
                          f"{packer.stderr.decode(errors='replace')}".strip())
    reader = subprocess.run(["tar", "-x", "-C", str(destination)], input=packer.stdout,
                            capture_output=True)
    if reader.returncode != 0:
        raise GrowthError(f"export of the working tree failed: "
                          f"{reader.stderr.decode(errors='replace')}".strip())


def rtl_files(source):
    """RTL_FILES of an export, as its own mk/fpga.mk lists them."""
    environment = {name: value for name, value in os.environ.items()
                   if name not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL")}
    result = subprocess.run(
        ["make", "-s", "--no-print-directory", "-f", "mk/fpga.mk",
         "--eval", "unit-growth-rtl-files: ; @echo $(RTL_FILES)", "unit-growth-rtl-files"],
        cwd=source, env=environment, capture_output=True, text=True)
    files = result.stdout.split()
    if result.returncode != 0 or not files:
        raise GrowthError(f"no RTL_FILES from {source}/mk/fpga.mk: {result.stderr.strip()}")
    return files


# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
def synthesize(synth_script, source, files, unit, outdir, timeout):
    """Run one unit through synth.sh; returns its resources or raises GrowthError."""
    outdir.mkdir(parents=True, exist_ok=True)
    (outdir / "stat.txt").unlink(missing_ok=True)
    started = time.monotonic()
    # synth.sh runs in its own process group, so that a time-out also stops its yosys
    with open(outdir / "run.txt", "w") as output:
        process = subprocess.Popen(["bash", str(synth_script), unit, str(outdir), *files],
                                   cwd=source, stdout=output, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            returncode = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise GrowthError(f"synthesis of {unit} in {outdir} timed out after {timeout} s") \
                from None
    if returncode != 0:
        lines = (outdir / "run.txt").read_text(errors="replace").strip().splitlines()[-3:]
        log = outdir / "synth.log"
        if log.is_file():
            lines = [line for line in log.read_text(errors="replace").splitlines()
                     if re.search(r"\berror\b", line, re.IGNORECASE)][:1] + lines
        raise GrowthError(f"synthesis of {unit} failed (exit {returncode}), see {log}: "
                          + " | ".join(lines))
    counts = read_stat(outdir / "stat.txt", unit)
    counts["seconds"] = round(time.monotonic() - started, 1)
    return counts


def run_synthesis(jobs, job_count, timeout):
    """Every (side, unit) job side by side; the first failure cancels the jobs not started."""
    results = {side: {} for side in ("base", "new")}
    errors = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=job_count) as pool:
        futures = {pool.submit(synthesize, *job[2:], timeout): job[:2] for job in jobs}
        for future in concurrent.futures.as_completed(futures):
            side, unit = futures[future]
            if future.cancelled():
                continue
            try:
                results[side][unit] = future.result()
                print(f"unit-growth: {side} {unit} done in {results[side][unit]['seconds']} s",
                      flush=True)
            except (GrowthError, StatError) as error:
                print(f"unit-growth: {side} {unit} failed, the jobs not yet started are dropped",
                      flush=True)
                errors.append(str(error))
                for pending in futures:
                    pending.cancel()
    if errors:
        raise GrowthError("\n".join(sorted(errors)))
    return results["base"], results["new"]


def measure(arguments, build):
    base_commit = resolve(arguments.base)
    if arguments.worktree:
        new_label = f"working tree on {resolve('HEAD')[:12]}"
        new_commit = None
    else:
        dirty = dirty_sources()
        if dirty:
            raise GrowthError("uncommitted changes under rtl/, mk/fpga.mk or scripts/synth.sh:\n  "
                              + "\n  ".join(dirty)
                              + "\ncommit them, or measure the working tree with --worktree")
        new_commit = resolve(arguments.new)
        new_label = f"{arguments.new} = {new_commit[:12]} (committed tree)"

    exports = {"base": build / f"base-{base_commit[:12]}",
               "new": build / ("new-worktree" if new_commit is None else f"new-{new_commit[:12]}")}
    for folder in exports.values():
        shutil.rmtree(folder, ignore_errors=True)
    export_commit(base_commit, exports["base"] / "src")
    if new_commit is None:
        export_worktree(exports["new"] / "src")
    else:
        export_commit(new_commit, exports["new"] / "src")

    # Both sides run the synth.sh of the new side, so that a change to the flow
    # cannot pass for growth of the RTL.
    synth_script = exports["new"] / "src" / "scripts" / "synth.sh"
    if not synth_script.is_file():
        raise GrowthError(f"{synth_script} missing from the new export")
    digest = hashlib.sha256(synth_script.read_bytes()).hexdigest()[:16]
    base_script = exports["base"] / "src" / "scripts" / "synth.sh"
    base_same = base_script.is_file() and \
        hashlib.sha256(base_script.read_bytes()).hexdigest()[:16] == digest
    synth_label = (f"of each unit alone by scripts/synth.sh of the new side (sha256 {digest}, "
                   f"{'same as' if base_same else 'differs from'} the base side's)")

    jobs = []
    for side, folder in exports.items():
        source = folder / "src"
        files = rtl_files(source)
        for unit in UNIT_NAMES:
            jobs.append((side, unit, synth_script, source, files, unit, folder / "units" / unit))
    # The two whole-subsystem and the two lane-path runs are the longest, so they start first
    jobs.sort(key=lambda job: -UNIT_NAMES.index(job[1]))
    base_counts, new_counts = run_synthesis(jobs, arguments.jobs, arguments.timeout)

    sources = {"base": {"label": f"{arguments.base} = {base_commit[:12]}", "commit": base_commit},
               "new": {"label": new_label, "commit": new_commit,
                       "worktree": new_commit is None},
               "synth": synth_label}
    return base_counts, new_counts, sources


def read_folders(base_folder, new_folder):
    counts = []
    for folder in (base_folder, new_folder):
        counts.append({unit: read_stat(Path(folder) / unit / "stat.txt", unit)
                       for unit in UNIT_NAMES})
    sources = {"base": {"label": f"stat reports in {base_folder}"},
               "new": {"label": f"stat reports in {new_folder}"},
               "synth": "not run, reports read from the folders"}
    return counts[0], counts[1], sources


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main(argv=None):
    parser = argparse.ArgumentParser(prog="unit_growth.py")
    parser.add_argument("--base", default="991389e", help="base commit (release 1.0)")
    parser.add_argument("--new", default="HEAD", help="new commit, measured as committed")
    parser.add_argument("--worktree", action="store_true",
                        help="measure the working tree instead of a new commit")
    parser.add_argument("--build", default=str(ROOT / "build" / "growth"))
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds per synthesis")
    parser.add_argument("--compare", nargs=2, metavar=("BASE_DIR", "NEW_DIR"),
                        help="judge UNIT/stat.txt reports already made, without synthesis")
    arguments = parser.parse_args(argv)
    if arguments.worktree and arguments.new != "HEAD":
        parser.error("--worktree and --new exclude each other")
    if arguments.jobs < 1:
        parser.error("--jobs must be at least 1")

    # A failed run must not leave the report of an earlier one behind
    build = Path(arguments.build).resolve()
    for name in ("unit_growth.txt", "unit_growth.json"):
        (build / name).unlink(missing_ok=True)

    started = time.monotonic()
    try:
        if arguments.compare:
            base_counts, new_counts, sources = read_folders(*arguments.compare)
            seconds = None
        else:
            base_counts, new_counts, sources = measure(arguments, build)
            seconds = round(time.monotonic() - started)
        rows, passed = judge(base_counts, new_counts)
    except (GrowthError, StatError) as error:
        print(f"unit-growth: error: {error}", file=sys.stderr)
        return 2

    print(report(rows, passed, sources, build, seconds), end="")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
