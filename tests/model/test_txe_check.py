# ============================================================================
# test_txe_check.py : periodic usb_txe_n sweeps and their judge
# ============================================================================

import io
import os

import pytest

from manresa_model import gen
from manresa_model.check import Results
from manresa_model.logs import HostEntry, Trace
from manresa_model.scenario import build_case, load_scenario
from manresa_model.txe_check import TxeCheck, answer_bound_ns, last_word_bound_ns

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
CASES = os.path.join(ROOT, "tests", "cases")

# Windows, requests and chunks of one sweep of 1 low and 3 high edges
HIGH = 3
PERIOD = HIGH + 1
WINDOW_NS = 10_000


class FakeChecker:
    def __init__(self, directory, expectations, windows, trace, entries, records=""):
        self.directory = directory
        self.results = Results(io.StringIO())
        self.expect = {"expectations": expectations}
        self.case = {"txe_pattern": windows}
        self.trace = trace
        self.base = 0
        self.entries = entries
        with open(self.path("records.log"), "w") as handle:
            handle.write(records)

    def path(self, name):
        return os.path.join(str(self.directory), name)

    def entries_of(self, command):
        return [entry for entry in self.entries if entry.index == command]

    def run(self):
        checker = TxeCheck(self, self.expect["expectations"])
        checker.run()
        return self.results


def answer_sweep(tmp_path, latency_ns=300.0, skip_phase=None, start_missing=False):
    """One write per phase, each taken 1003 ns into its window plus one edge per phase."""
    expectations, windows, entries = [], [], []
    trace = Trace()
    for offset in range(PERIOD):
        if offset == skip_phase:
            continue
        start = 100_000 + offset * WINDOW_NS
        windows.append({"start_ns": start, "end_ns": start + WINDOW_NS - 1000,
                        "high": [HIGH, HIGH], "low": [1, 1]})
        if not start_missing:
            trace.pattern_starts.append((start + 3, len(windows) - 1, [HIGH, HIGH, 1, 1]))
        taken = start + 1003 + 10 * offset
        trace.taken.append((taken, offset))
        entries.append(HostEntry(taken + latency_ns, offset, "wr", 0x27))
        expectations.append({"kind": "txe_answer", "cmd": offset, "window_start_ns": start,
                             "high": HIGH, "words": 2, "sweep": "write", "what": "write %d" % offset})
    expectations.append({"kind": "txe_phases", "sweep": "write", "period": PERIOD,
                         "what": "every phase"})
    return FakeChecker(tmp_path, expectations, windows, trace, entries)


def chunk_sweep(tmp_path, record_after_ns=None, wrong_phase=False):
    """One record per phase, its last chunk of 34 data words placed by the pattern."""
    expectations, windows, lines = [], [], []
    trace = Trace()
    for phase in range(PERIOD):
        start = 200_000 + phase * 50_000
        windows.append({"start_ns": start, "end_ns": start + 45_000, "high": [HIGH, HIGH],
                        "low": [1, 1], "last_word_at": phase})
        header_time = start + 30_003
        trace.last_chunks.append((header_time, phase, 0x5421))
        pattern = header_time + 10 * (34 - phase) + (10 if wrong_phase else 0)
        trace.pattern_starts.append((pattern, phase, [HIGH, HIGH, 1, 1]))
        if record_after_ns is not None:
            lines.append("%d RECORD 1 00000000\n" % (pattern + record_after_ns))
        expectations.append({"kind": "txe_last_chunk", "window_start_ns": start, "high": HIGH,
                             "phase": phase, "sweep": "chunk", "what": "chunk %d" % phase})
    expectations.append({"kind": "txe_phases", "sweep": "chunk", "period": PERIOD,
                         "what": "every phase"})
    return FakeChecker(tmp_path, expectations, windows, trace, [], "".join(lines))


def test_bounds_follow_the_period():
    assert answer_bound_ns(4, 2) == 500 + 2 * 4 * 4 * 10
    assert answer_bound_ns(8, 4) == 500 + 2 * 8 * 6 * 10
    assert last_word_bound_ns(6, 3) == 2 * 6 * 5 * 10


def test_answers_within_the_bound_pass_at_every_phase(tmp_path):
    results = answer_sweep(tmp_path).run()
    assert results.failed == 0, results.failures
    assert results.passed == PERIOD + 1
    text = results.stream.getvalue()
    for phase in range(PERIOD):
        assert "phase %d: answered 300 ns" % phase in text


def test_a_late_answer_fails(tmp_path):
    results = answer_sweep(tmp_path, latency_ns=answer_bound_ns(PERIOD, 2) + 10).run()
    assert results.failed == PERIOD
    assert "bound 820 ns" in results.stream.getvalue()


def test_a_missing_phase_fails(tmp_path):
    results = answer_sweep(tmp_path, skip_phase=2).run()
    assert results.failures == ["every phase"]


def test_a_pattern_that_never_started_fails(tmp_path):
    results = answer_sweep(tmp_path, start_missing=True).run()
    assert results.failed == PERIOD + 1
    assert "never started" in results.stream.getvalue()


def test_last_chunks_within_the_bound_pass(tmp_path):
    results = chunk_sweep(tmp_path, record_after_ns=20).run()
    assert results.failed == 0, results.failures


def test_a_held_last_word_fails(tmp_path):
    results = chunk_sweep(tmp_path, record_after_ns=last_word_bound_ns(PERIOD, PERIOD) + 10).run()
    assert results.failed == PERIOD


def test_a_record_that_never_completes_fails(tmp_path):
    results = chunk_sweep(tmp_path).run()
    assert results.failed == PERIOD
    assert "record not completed" in results.stream.getvalue()


def test_a_misplaced_pattern_fails(tmp_path):
    results = chunk_sweep(tmp_path, record_after_ns=20, wrong_phase=True).run()
    assert results.failed == PERIOD


@pytest.mark.parametrize("high", [2, 3, 5, 7])
def test_sweeps_place_one_edge_per_phase(high):
    case = build_case(load_scenario(os.path.join(CASES, "tb_bridge_txe_lone_%dhigh.json" % high)))
    windows = gen.txe_windows(case)
    period = high + 1
    answers = [window for window in windows if "last_word_at" not in window]
    chunks = [window for window in windows if "last_word_at" in window]
    assert len(answers) == 2 * period and len(chunks) == period
    for first in (0, period):
        sweep = answers[first:first + period]
        assert [window["start_ns"] % 5000 for window in sweep] == \
            [(4000 + 10 * offset) % 5000 for offset in range(period)]
    assert [window["last_word_at"] for window in chunks] == list(range(period))
    kinds = [item["kind"] for item in case.program.expectations if item["kind"].startswith("txe_")]
    assert kinds.count("txe_answer") == 2 * period and kinds.count("txe_phases") == 3


def test_overlapping_windows_are_refused(tmp_path):
    scenario = load_scenario(os.path.join(CASES, "tb_bridge_txe_lone_3high.json"))
    scenario["txe_patterns"] = [{"from_us": 112, "to_us": 113, "high": [2, 2], "low": [1, 1]}]
    with pytest.raises(ValueError, match="overlap"):
        gen.txe_windows(build_case(scenario))
