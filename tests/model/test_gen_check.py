# ============================================================================
# test_gen_check.py : generator determinism and checker verdicts
# ============================================================================

import glob
import hashlib
import io
import json
import os
import shutil
from bisect import bisect_right

import pytest

from fake_harness import FakeHarness
from judge_summary import read_misses
from manresa_model import gen, relock_histogram
from manresa_model.check import Checker
from manresa_model.constants import TAG_BLOCK_START
from manresa_model.logs import Events, HostEntry, parse_trace_log
from manresa_model.scenario import build_case, load_scenario

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
CASES = os.path.join(ROOT, "tests", "cases")
SMOKE = os.path.join(CASES, "tb_smoke.json")

GAP_SCENARIO = {
    "name": "unit_gap", "seed": 21, "pattern_length": 128, "sim_end_us": 190,
    "lanes": [0, 4, 8, 12], "skp_lane_change": 0.1, "skew_symbols": {"spread": 64},
    "groups": [{"ppm": 10}, {"ppm": -10, "gaps": [{"start_us": 70, "length_us": 8,
                                                   "kind": "drop"}]},
               {"ppm": 0}, {"ppm": 20}],
    "bit_error_rate": 2e-5,
    "host": [{"op": "configure"}, {"op": "run"}, {"op": "clear"},
             {"op": "snapshot", "at_us": 170, "handshake": "READY"}],
}


def digest_dir(directory):
    result = {}
    for path in sorted(glob.glob(os.path.join(directory, "*"))):
        with open(path, "rb") as handle:
            result[os.path.basename(path)] = hashlib.sha256(handle.read()).hexdigest()
    return result


def run_check(directory):
    stream = io.StringIO()
    code = Checker(str(directory), stream).run()
    return code, stream.getvalue()


@pytest.fixture(scope="module")
def smoke_case(tmp_path_factory):
    directory = tmp_path_factory.mktemp("smoke")
    assert gen.main(["--scenario", SMOKE, "--out", str(directory)]) == 0
    FakeHarness(str(directory)).write_logs()
    return directory


@pytest.fixture
def smoke_copy(smoke_case, tmp_path):
    target = tmp_path / "case"
    shutil.copytree(smoke_case, target)
    return target


def test_generator_is_deterministic(tmp_path):
    first = tmp_path / "first"
    second = tmp_path / "second"
    assert gen.main(["--scenario", SMOKE, "--out", str(first)]) == 0
    assert gen.main(["--scenario", SMOKE, "--out", str(second)]) == 0
    assert digest_dir(first) == digest_dir(second)
    case = json.loads((first / "case.json").read_text())
    for key in ("seed", "pattern_length", "sim_end_ns", "groups", "ref_clk_period_fs",
                "usb_clk_period_fs"):
        assert key in case
    for lane in range(16):
        size = (first / ("lane_%02d.bits" % lane)).stat().st_size
        assert size * 8 == case["lane_bits"][lane]


def test_scenarios_are_valid():
    paths = sorted(glob.glob(os.path.join(CASES, "tb_*.json")))
    assert len(paths) >= 13
    for path in paths:
        scenario = load_scenario(path)
        assert scenario["name"] == os.path.basename(path)[3:-5]


# Scenarios that the list of known misses gives as refused by the generator
REFUSED = {name for name, reason
           in read_misses(os.path.join(CASES, "tb_known_misses.txt")).items()
           if reason.startswith("the generator refuses the case")}


@pytest.mark.parametrize("path", sorted(glob.glob(os.path.join(CASES, "tb_*.json"))),
                         ids=lambda path: os.path.basename(path)[3:-5])
def test_scenario_builds(path):
    case = build_case(load_scenario(path))
    if os.path.basename(path)[:-5] in REFUSED:
        assert case.problems, "listed as refused by the generator, but it builds"
        return
    assert not case.problems
    assert case.run_commands
    assert all(prediction["aligned"] or lane == 15
               for lane, prediction in case.predictions.items())


def test_content_follows_the_pattern():
    case = build_case(load_scenario(SMOKE))
    assert not case.problems
    for lane in case.lanes:
        content = case.contents[lane]
        pattern = case.patterns[lane]
        assert len(content.words) > 4000
        for index in range(1, len(content.words)):
            assert content.content[index] == content.content[index - 1] + 1
        for word, position in zip(content.words, content.content):
            assert word == pattern.word36(position % case.length)
        # The word after each deleted SKP set keeps the set's length
        flagged = [position for position, skp in zip(content.content, content.skp_length) if skp]
        assert flagged and all(after - before == 4 * 128
                               for before, after in zip(flagged, flagged[1:]))
        starts = [index for index, word in enumerate(content.words) if word & TAG_BLOCK_START]
        assert all(content.content[index] % 4 == 0 for index in starts)


def test_checker_passes_good_logs(smoke_copy):
    code, text = run_check(smoke_copy)
    assert code == 0, text
    last = text.strip().splitlines()[-1]
    assert last.endswith(" passed, 0 failed")
    assert int(last.split()[0]) > 40


def corrupt_file(path, edit):
    lines = path.read_text().splitlines()
    edit(lines)
    path.write_text("\n".join(lines) + "\n")


def test_checker_fails_on_a_corrupted_word(smoke_copy):
    def flip(lines):
        index = len(lines) // 2
        fields = lines[index].split()
        fields[3] = "%09x" % (int(fields[3], 16) ^ 0x100)
        lines[index] = " ".join(fields)
    corrupt_file(smoke_copy / "aligned.log", flip)
    code, text = run_check(smoke_copy)
    assert code != 0
    assert "FAIL lane 0 aligned words" in text
    assert text.strip().splitlines()[-1].endswith("failed")
    assert not text.strip().splitlines()[-1].endswith(" 0 failed")


def test_checker_fails_on_a_missing_log(smoke_copy):
    os.remove(smoke_copy / "events.log")
    code, text = run_check(smoke_copy)
    assert code != 0
    assert "FAIL events.log readable" in text


def test_checker_fails_on_a_malformed_line(smoke_copy):
    corrupt_file(smoke_copy / "host.log", lambda lines: lines.insert(3, "12 x rd zz"))
    code, text = run_check(smoke_copy)
    assert code != 0
    assert "FAIL host.log readable" in text


def test_checker_fails_on_a_wrong_counter(smoke_copy):
    def bump(lines):
        for index, line in enumerate(lines):
            fields = line.split()
            if fields[2] == "rd" and fields[3] == "0150":
                fields[6] = "%08x" % (int(fields[6], 16) + 1)
                lines[index] = " ".join(fields)
                return
        raise AssertionError("no counter read")
    corrupt_file(smoke_copy / "host.log", bump)
    code, text = run_check(smoke_copy)
    assert code != 0
    assert "FAIL lane 5 counters at snapshot 0" in text


def test_checker_fails_on_changed_bits(smoke_copy):
    path = smoke_copy / "lane_10.bits"
    data = bytearray(path.read_bytes())
    data[5000] ^= 0x40
    path.write_bytes(bytes(data))
    code, text = run_check(smoke_copy)
    assert code != 0
    assert "FAIL lane bits match" in text


def test_checker_reports_ambiguous_periods(smoke_copy):
    expect = json.loads((smoke_copy / "expect.json").read_text())
    expect["scenario"]["expect"]["latency_us"] = [0.0, 8.0]
    (smoke_copy / "expect.json").write_text(json.dumps(expect))
    code, text = run_check(smoke_copy)
    assert code != 0
    assert "pattern periods" in text


def test_checker_follows_a_clock_gap(tmp_path):
    scenario = tmp_path / "tb_unit_gap.json"
    scenario.write_text(json.dumps(GAP_SCENARIO))
    directory = tmp_path / "case"
    assert gen.main(["--scenario", str(scenario), "--out", str(directory)]) == 0
    FakeHarness(str(directory)).write_logs()
    code, text = run_check(directory)
    assert code == 0, text
    assert "PASS lane 4 relock after drop gap of group 1" in text

    # The lane never comes back
    def hold(lines):
        gone = [index for index, line in enumerate(lines)
                if line.split()[1:3] == ["LANE", "4"] and float(line.split()[0]) > 70000]
        for index in gone[1:]:
            lines[index] = lines[index].rsplit(" ", 1)[0] + " 1"
    corrupt_file(directory / "events.log", hold)
    code, text = run_check(directory)
    assert code != 0
    assert "FAIL lane 4 relock after drop gap of group 1" in text


@pytest.fixture(scope="module")
def gap_leave_case(tmp_path_factory):
    directory = tmp_path_factory.mktemp("gap_leave")
    scenario = directory / "tb_unit_gap.json"
    scenario.write_text(json.dumps(dict(GAP_SCENARIO, expect={"gap_leave": True})))
    case = directory / "case"
    assert gen.main(["--scenario", str(scenario), "--out", str(case)]) == 0
    FakeHarness(str(case)).write_logs()
    checker = Checker(str(case), io.StringIO())
    checker.load_inputs()
    times = checker.gap_word_times(4)
    return case, times[bisect_right(times, 70000.0) - 1]


def set_leave(directory, last, delay, rejoin=None):
    """Lane 4 leaves to WAIT_JOIN delay ns after its last word, and rejoins if asked."""
    lines = (directory / "events.log").read_text().splitlines()
    lines = [line for line in lines
             if not (line.split()[1:3] == ["LANE", "4"] and 70000 <= float(line.split()[0]) < 72000)]
    lines.append("%.0f LANE 4 3" % (last + delay))
    if rejoin is not None:
        lines.append("%.0f LANE 4 4" % (last + rejoin))
    lines.sort(key=lambda line: float(line.split()[0]))
    (directory / "events.log").write_text("\n".join(lines) + "\n")


def test_gap_leave_bound(gap_leave_case, tmp_path):
    source, last = gap_leave_case
    name = "lane 4 leaves the mask once after the drop at 70000 ns"
    for delay, rejoin, verdict, detail in ((760, None, "PASS", "38.0 cycles"),
                                           (800, None, "PASS", "40.0 cycles"),
                                           (860, None, "FAIL", "43.0 cycles"),
                                           (760, 1500, "FAIL", "joined again")):
        directory = tmp_path / ("case_%d_%s" % (delay, rejoin))
        shutil.copytree(source, directory)
        set_leave(directory, last, delay, rejoin)
        code, text = run_check(directory)
        lines = [line for line in text.splitlines() if name in line]
        assert len(lines) == 1, text
        assert lines[0].startswith(verdict) and detail in lines[0], lines[0]
        assert (code == 0) == (verdict == "PASS"), text


def test_gap_leave_needs_the_lane_in_the_mask(gap_leave_case, tmp_path):
    source, last = gap_leave_case
    directory = tmp_path / "case"
    shutil.copytree(source, directory)
    set_leave(directory, last, -100)
    code, text = run_check(directory)
    assert code != 0
    assert "FAIL lane 4 leaves the mask once after the drop at 70000 ns: WAIT_JOIN at its " \
           "last word" in text


def test_gap_leave_without_a_gap_fails(smoke_copy):
    expect = json.loads((smoke_copy / "expect.json").read_text())
    expect["scenario"]["expect"]["gap_leave"] = True
    (smoke_copy / "expect.json").write_text(json.dumps(expect))
    code, text = run_check(smoke_copy)
    assert code != 0
    assert "FAIL stopped lanes leave the mask in time: no gap longer than 800 ns" in text


def test_relock_histogram_runs():
    stream = io.StringIO()
    code = relock_histogram.main(["--trials", "30", "--skip-worst"], stream)
    text = stream.getvalue()
    assert "retimer" in text and "independent lane SKP lengths" in text
    assert code in (0, 1)
    assert "relock budget with retimer SKP lengths: %s" % ("met" if code == 0 else "exceeded") in text


def test_skew_and_lock_safe_drop(tmp_path):
    scenario = dict(GAP_SCENARIO, skp_lane_debt=0, lanes=list(range(16)), sim_end_us=120,
                    skew_symbols={"spread": 64, "extremes": [3, 12]},
                    host=[{"op": "configure"}, {"op": "run"}])
    scenario["groups"] = [{"ppm": 0}, {"ppm": 0}, {"ppm": 0},
                          {"ppm": 0, "gaps": [{"start_us": 60, "blocks": 4, "kind": "drop",
                                               "align": "lock_safe"}]}]
    path = tmp_path / "tb_unit_gap.json"
    path.write_text(json.dumps(scenario))
    case = build_case(load_scenario(str(path)))
    assert not case.problems

    # Extreme lanes are exactly 64 symbols apart before the first SKP set
    low = case.layouts[3]
    high = case.layouts[12]
    assert low.lead - high.lead == 64 * 8

    # The drop removes four whole blocks, so content jumps by 16 words with lock kept
    (first, end, gap), = case.clocks[3].drop_ranges()
    assert 2 * (end - first) == 4 * 130
    assert not gap.detected
    for lane in range(12, 16):
        content = case.contents[lane]
        offsets = sorted({value - index for index, value in enumerate(content.content)
                          if value >= 0})
        assert len(offsets) == 2 and offsets[1] - offsets[0] == 16
        assert sum(1 for value in content.content if value < 0) <= 4


def test_skew_limit_refuses_a_wider_swing(tmp_path):
    scenario = load_scenario(os.path.join(CASES, "tb_t2_skew_swing.json"))
    case = build_case(scenario)
    assert case.largest_skew["symbols"] == 64.0

    # A ninth long set takes lane 0 to 72 symbols behind lane 3
    scenario = json.loads(open(os.path.join(CASES, "tb_t2_skew_swing.json")).read())
    scenario["skp_force"][0]["count"] = 9
    path = tmp_path / "tb_unit_swing.json"
    path.write_text(json.dumps(scenario))
    with pytest.raises(ValueError, match="72.00 symbols apart"):
        build_case(load_scenario(str(path)))
    scenario.pop("skew_limit_symbols")
    path.write_text(json.dumps(scenario))
    case = build_case(load_scenario(str(path)))
    assert case.largest_skew["symbols"] == 72.0
    assert sorted(case.largest_skew["lanes"]) == [0, 3]

def bare_checker(host_entries, group_resets):
    checker = Checker("unused", io.StringIO())
    checker.host = host_entries
    checker.base = 0
    checker.aligned = []
    checker.events = Events()
    checker.events.group_reset[1] = group_resets
    checker.expect = {"expectations": []}
    return checker


def test_hammer_and_reset_pulse_checks():
    def reads(values, index=5):
        return [HostEntry(100.0 + step, index, "rd", 8, [value]) for step, value in enumerate(values)]

    cases = [
        ({"mode": "pulse", "bit": 5}, [0, 0x20, 0x20, 0], True),
        ({"mode": "pulse", "bit": 5}, [0, 0x20, 0, 0x20, 0], False),
        ({"mode": "pulse", "bit": 5}, [0, 0, 0], False),
        ({"mode": "pulse", "bit": 5}, [0x20, 0x20, 0x20], False),
        ({"mode": "old_then_default", "old": 0xFFFF, "default": 0, "mask": 0xFFFF},
         [0xFFFF, 0, 0], True),
        ({"mode": "old_then_default", "old": 0xFFFF, "default": 0, "mask": 0xFFFF},
         [0xFFFF, 0, 0xFFFF], False),
        ({"mode": "old_then_default", "old": 0xFFFF, "default": 0, "mask": 0xFFFF},
         [0xFFFF, 0x00FF, 0], False),
        ({"mode": "constant", "value": 7}, [7, 7, 7], True),
        ({"mode": "constant", "value": 7}, [7, 6, 7], False),
    ]
    for fields, values, verdict in cases:
        checker = bare_checker([], [])
        entries = reads(values)
        checker.check_hammer(dict(fields, what="hammer"), entries, entries)
        assert (checker.results.failed == 0) == verdict, (fields, values)

    host = [HostEntry(1000.0, 3, "wr", 5), HostEntry(9000.0, 9, "wr", 5)]
    for pulses, count, verdict in (([(2000.0, 1), (4000.0, 0)], 1, True),
                                   ([(2000.0, 1), (4000.0, 0), (5000.0, 1), (6000.0, 0)], 1, False),
                                   ([], 1, False), ([(2000.0, 1), (4000.0, 0)], 0, False)):
        checker = bare_checker(host, pulses)
        checker.expect["expectations"] = [{"kind": "reset_pulses", "group": 1, "after_cmd": 3,
                                           "until_cmd": 9, "count": count, "what": "pulses"}]
        checker.check_reads()
        assert (checker.results.failed == 0) == verdict, (pulses, count)


def test_host_reset_waits_for_the_pll_relock(tmp_path):
    def verdict(trace_path):
        checker = bare_checker([HostEntry(123053.0, 4, "wr", 0x0005)], [])
        checker.trace = parse_trace_log(str(trace_path))
        checker.expect["expectations"] = [{"kind": "host_reset_locked", "after_cmd": 4,
                                           "windows": [[120500, 121000]],
                                           "what": "host reset with PLL 0 locked"}]
        checker.check_reads()
        return checker.results.failed == 0

    # The pulse began at ready, 520 ns before the core reset of the loss ended
    bad = os.path.join(CASES, "trace_bad_host_reset_in_pll_loss.log")
    assert not verdict(bad)

    good = tmp_path / "trace.log"
    with open(bad) as handle:
        good.write_text(handle.read().replace("123200 HOST reset 1", "123720 HOST reset 1")
                        .replace("125773 HOST reset 0", "126293 HOST reset 0"))
    assert verdict(good)

    missing = tmp_path / "no_host_reset.log"
    with open(bad) as handle:
        missing.write_text("".join(line for line in handle if not line.startswith("12") or
                                   "CORE" in line))
    assert not verdict(missing)


def test_pll1_loss_resets_host_and_core(tmp_path):
    def verdict(text, sdram=(), lost_allowed=True, second_host=None):
        trace = tmp_path / "trace.log"
        lines = text
        if second_host is not None:
            lines += "%d HOST reset 1\n%d HOST reset 0\n" % (second_host, second_host + 2560)
        trace.write_text(lines)
        checker = bare_checker([HostEntry(340640.0, 4, "lost", 0x0005)], [])
        checker.trace = parse_trace_log(str(trace))
        checker._sdram_starts = list(sdram)
        checker.expect["expectations"] = [
            {"kind": "pll1_loss", "window": [340500, 341500], "what": "PLL 1 loss"},
            {"kind": "acknowledged", "cmd": 4, "lost_allowed": lost_allowed, "what": "ack"},
            {"kind": "host_reset_after_pll1", "after_cmd": 4, "window": [340500, 341500],
             "what": "host reset with both PLLs locked"}]
        checker.check_reads()
        return checker.results.failed == 0

    # The host reset of the loss alone, as a controller whose core ignores PLL 1 gives
    bad = open(os.path.join(CASES, "trace_bad_pll1_loss_no_core_reset.log")).read()
    assert not verdict(bad)

    good = bad.replace("344173 HOST reset 0\n", "340640 CORE reset 1\n344173 HOST reset 0\n"
                       "344200 CORE reset 0\n")
    assert verdict(good)
    assert verdict(good, second_host=344300)
    assert not verdict(good, second_host=342000)
    assert not verdict(good, sdram=[340660.0])
    assert not verdict(good, lost_allowed=False)
    assert not verdict(good.replace("344173 HOST reset 0", "341400 HOST reset 0"))


def test_checker_fails_on_a_wrong_in_sync_mask(smoke_copy):
    def clear_mask(lines):
        for index, line in enumerate(lines):
            fields = line.split()
            if fields[2] == "rd" and fields[3] == "0006":
                fields[4] = "%08x" % (int(fields[4], 16) & ~1)
                lines[index] = " ".join(fields)
    corrupt_file(smoke_copy / "host.log", clear_mask)
    code, text = run_check(smoke_copy)
    assert code != 0
    assert "FAIL LANE_IN_SYNC" in text


def test_reset_access_words_keep_the_alignment_block_rule():
    # Offset 20000 is one at which the fixed words of the scenario broke the rule.
    scenario = load_scenario(os.path.join(CASES, "tb_mc6_reset_access.json"))
    scenario["seed"] += 20000
    case = build_case(scenario)
    assert not case.problems
    assert len(case.pattern_writes) == 4
    for write in case.pattern_writes:
        assert write["data"] != case.patterns[write["lane"]].words[write["word"]]


# ----------------------------------------------------------------------------
# Elastic buffer overflow
# ----------------------------------------------------------------------------
def test_overflow_predicted_for_a_fast_group():
    case = build_case(load_scenario(os.path.join(CASES, "tb_eb_overflow.json")))
    assert sorted(case.overflows) == [0, 1, 2, 3]
    earliest, latest = case.overflows[0]
    assert earliest < latest < 260 * 10**9
    overflow = [item for item in case.disturbances
                if item["reason"] == "elastic buffer overflow of lane 0"]
    assert len(overflow) == 1 and overflow[0]["relock"] is False


def test_overflow_refused_without_its_flag():
    with pytest.raises(ValueError, match="ERROR_FLAGS bit 1 at the end must be 1"):
        build_case(load_scenario(os.path.join(CASES, "gen_bad_eb_overflow_unflagged.json")))


def test_overflow_refused_with_two_lanes(tmp_path):
    scenario = json.loads(open(os.path.join(CASES, "tb_eb_overflow.json")).read())
    scenario["lanes"] = [0, 1]
    path = tmp_path / "tb_unit_overflow_two.json"
    path.write_text(json.dumps(scenario))
    with pytest.raises(ValueError, match="only for one enabled lane"):
        build_case(load_scenario(str(path)))


def test_block_boundary_start_only_after_an_initial_alignment():
    # Lanes 0 and 1 enter FILL together with no lane in sync (initial alignment),
    # lane 2 enters FILL while they are in sync (rejoin).
    checker = Checker(".")
    checker.events = Events()
    checker.events.lane[0] = [(100.0, 4), (500.0, 5), (900.0, 6)]
    checker.events.lane[1] = [(100.0, 4), (500.0, 5), (920.0, 6)]
    checker.events.lane[2] = [(100.0, 4), (1500.0, 5), (1800.0, 6)]
    assert checker.initial_fill(0, 900.0)
    assert checker.initial_fill(1, 920.0)
    assert not checker.initial_fill(2, 1800.0)
    assert not checker.initial_fill(3, 1800.0)


def test_sdram_race_window_takes_the_device_path(monkeypatch):
    from manresa_model import trace_check

    # A record whose last word left the pins 460 ns before an SDRAM reset, which the
    # device may count as dropped because its synchronizers can settle late
    windows = [(1000.0, 50000.0, 100000.0)]
    reset = 100460.0
    assert trace_check.SDRAM_RACE_NS == 480.0
    assert trace_check.drop_bounds(windows, [], [reset], 110000.0) == (0, 1)

    # The window without the late cycles refuses that count
    monkeypatch.setattr(trace_check, "SDRAM_RACE_NS", 420.0)
    assert trace_check.drop_bounds(windows, [], [reset], 110000.0) == (0, 0)
