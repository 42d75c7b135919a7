# ============================================================================
# test_rates.py : SDRAM log parser and record rate checks
# ============================================================================

import io
import os

import pytest

from manresa_model.check import Results
from manresa_model.logs import LogError
from manresa_model.rates import RateFigures, SdramFigures, check_rates, parse_sdram_log

RECORD_BYTES = 32452
SPACING_NS = 229000.0
TOTALS = {"cycles": 200000, "cycles_after_init": 180000, "init_done_ns": 200600,
          "read_beats": 60000, "write_beats": 60000, "busy_cycles": 100000,
          "busy_fraction": 0.55, "refreshes": 230, "max_refresh_debt": 1.05,
          "rows_opened": 2000, "unwritten_reads": 0, "words_stored": 60000,
          "contention_cycles": 0, "resets": 1, "violations": 0}


def sdram_text(violations=(), totals=None, windows=()):
    totals = dict(TOTALS, **(totals or {}))
    lines = ["0 RESET 1", "3020 RESET 0", "200600 INIT mode 033"]
    lines += ["%d VIOLATION %s %s" % violation for violation in violations]
    for end, start, cycles, busy, read, write, refreshes in windows:
        lines.append("%d WINDOW start %d cycles %d busy %d read_beats %d write_beats %d "
                     "refreshes %d" % (end, start, cycles, busy, read, write, refreshes))
    lines += ["2000000 STAT %s %s" % item for item in totals.items()]
    return "\n".join(lines) + "\n"


class FakeChecker:
    def __init__(self, directory, params=None, case=None):
        self.directory = str(directory)
        self.stream = io.StringIO()
        self.results = Results(self.stream)
        self.params = params or {}
        self.case = case or {}

    def path(self, name):
        return os.path.join(self.directory, name)

    def verdicts(self):
        return self.stream.getvalue()


def write(directory, name, text):
    with open(os.path.join(str(directory), name), "w") as handle:
        handle.write(text)


# ----------------------------------------------------------------------------
# sdram.log
# ----------------------------------------------------------------------------
def test_sdram_log_fields(tmp_path):
    write(tmp_path, "sdram.log", sdram_text(windows=[(300600, 200600, 10000, 7000, 3000, 3500, 13)]))
    log = parse_sdram_log(str(tmp_path / "sdram.log"))
    assert log.init_ns == 200600
    assert log.resets == [(0, 1), (3020, 0)]
    assert log.windows[0].write_beats == 3500
    assert log.stats["busy_fraction"] == pytest.approx(0.55)


@pytest.mark.parametrize("bad", ["100 WINDOW start 0 cycles x busy 0 read_beats 0 write_beats 0 "
                                 "refreshes 0", "100 SURPRISE", "100 STAT cycles many"])
def test_sdram_log_rejects_unparsed_lines(tmp_path, bad):
    write(tmp_path, "sdram.log", sdram_text() + bad + "\n")
    with pytest.raises(LogError):
        parse_sdram_log(str(tmp_path / "sdram.log"))


def test_sdram_log_needs_totals(tmp_path):
    write(tmp_path, "sdram.log", "0 RESET 1\n3020 RESET 0\n")
    with pytest.raises(LogError, match="did not finish"):
        parse_sdram_log(str(tmp_path / "sdram.log"))


def test_violation_fails_the_run(tmp_path):
    write(tmp_path, "sdram.log", sdram_text(violations=[(201000, "tRCD", "READ to bank 0")],
                                            totals={"violations": 1}))
    checker = FakeChecker(tmp_path)
    check_rates(checker)
    assert "FAIL SDRAM model saw no violation: 1 violations, first at 201000 ns: tRCD" in checker.verdicts()


def test_missing_log_fails(tmp_path):
    checker = FakeChecker(tmp_path)
    check_rates(checker)
    assert "FAIL sdram.log readable" in checker.verdicts()


# ----------------------------------------------------------------------------
# Rates
# ----------------------------------------------------------------------------
def timeline(count, spacing, read_ns, slow_ns=0.0):
    built = [300000.0 + 170000.0 + index * spacing for index in range(count)]
    received = [(time + read_ns + index * slow_ns, RECORD_BYTES) for index, time in enumerate(built)]
    return built, received


def test_rates_at_the_trigger_spacing():
    built, received = timeline(6, SPACING_NS, 190000.0)
    figures = RateFigures(built, received, 1)
    assert figures.steady == 4
    assert figures.write_mb_s == pytest.approx(RECORD_BYTES / SPACING_NS * 1e3)
    assert figures.read_mb_s == pytest.approx(141.7, abs=0.1)


def test_slow_host_misses_the_read_rate():
    built, received = timeline(6, SPACING_NS, 190000.0, slow_ns=5000.0)
    figures = RateFigures(built, received, 1)
    assert figures.read_mb_s < 140.0
    assert figures.write_mb_s > 140.0


def test_sdram_figures_take_inner_windows():
    windows = parse_windows([(300000, 200000, 10000, 8000, 3000, 3000, 12),
                             (400000, 300000, 10000, 6000, 2000, 2000, 13),
                             (500000, 400000, 10000, 7000, 4000, 4000, 13)])
    figures = SdramFigures(windows, 300000, 500000)
    assert figures.windows == 2
    assert figures.busy == pytest.approx(0.65)
    assert figures.write_mb_s == pytest.approx(120.0)
    assert figures.refreshes_per_ms == pytest.approx(130.0)


def parse_windows(rows):
    from manresa_model.rates import SdramWindow
    return [SdramWindow(end, [start, cycles, busy, read, write, refreshes])
            for end, start, cycles, busy, read, write, refreshes in rows]


def test_rate_check_needs_pulses(tmp_path):
    write(tmp_path, "sdram.log", sdram_text())
    checker = FakeChecker(tmp_path, params={"rates": {"mb_s": 140}})
    check_rates(checker)
    assert "FAIL rates: trigger pulses in case.json" in checker.verdicts()


# ----------------------------------------------------------------------------
# Whole check on record logs in the record checker's format
# ----------------------------------------------------------------------------
def record_logs(tmp_path, spacing, read_ns, slow_ns=0.0, reject=False):
    built, received = timeline(6, spacing, read_ns, slow_ns)
    words = RECORD_BYTES // 4
    record_lines = ["%.0f RECORD %d %s" % (time, words, " ".join(["0"] * words))
                    for time, _ in received]
    probe = ["0 PROBE trace 1"]
    for index, time in enumerate(built):
        trigger = time - 170000.0
        probe.append("%.0f TRIG 1 %d 1 %d %x" % (trigger, 0 if reject and index == 3 else 1,
                                                 index + 1, int(trigger / 20)))
        if not (reject and index == 3):
            probe.append("%.0f BUILT" % time)
    write(tmp_path, "records.log", "\n".join(record_lines) + "\n")
    write(tmp_path, "trace_probe.log", "\n".join(probe) + "\n")
    pulses = [[int(time - 170000.0 - 500), 100] for time in built]
    return {"trig_pulses": pulses}


@pytest.mark.parametrize("variant, failure", [
    ({}, None),
    ({"slow_ns": 5000.0}, "FAIL rates: host read rate"),
    ({"reject": True}, "FAIL rates: every trigger pulse taken"),
    ({"read_ns": 240000.0}, "FAIL rates: host takes each record before the next trigger"),
])
def test_rate_check_verdicts(tmp_path, variant, failure):
    pytest.importorskip("manresa_model.record_logs",
                        reason="record stream parsers not in this tree")
    settings = {"read_ns": 190000.0}
    settings.update(variant)
    case = record_logs(tmp_path, SPACING_NS, **settings)
    total = 6 * RECORD_BYTES // 4
    write(tmp_path, "sdram.log", sdram_text(totals={"read_beats": total, "write_beats": total},
                                            windows=[(900000, 800000, 10000, 7000, 3500, 3500, 13)]))
    checker = FakeChecker(tmp_path, params={"rates": {"mb_s": 140, "skip_records": 1}}, case=case)
    check_rates(checker)
    verdicts = checker.verdicts()
    if failure is None:
        assert "FAIL" not in verdicts, verdicts
    else:
        assert failure in verdicts, verdicts


def test_closest_spacings(tmp_path):
    write(tmp_path, "sdram.log", sdram_text() + "2000000 STAT closest tWR 20.000\n")
    log = parse_sdram_log(str(tmp_path / "sdram.log"))
    assert log.closest == {"tWR": 20.0}
