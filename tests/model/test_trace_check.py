# ============================================================================
# test_trace_check.py : record checker verdicts on a fake trace unit
# ============================================================================

import io
import json
import shutil
import tempfile

import pytest

from fake_harness import FakeHarness
from fake_trace import FakeTrace
from manresa_model import gen
from manresa_model import records as rec
from manresa_model.check import Checker
from manresa_model.record_logs import parse_records_log
from manresa_model.scenario import build_case, load_scenario
from manresa_model.trace_check import drop_bounds, trigger_write_take

PRE = 16
POST = 24
TRACE_SCENARIO = {
    "name": "unit_trace", "seed": 31, "pattern_length": 128, "sim_end_us": 260,
    "lanes": [0, 5, 10, 15], "skew_symbols": {"spread": 16},
    "groups": [{"ppm": 20}, {"ppm": -20}, {"ppm": 10}, {"ppm": -10}],
    "errors": [{"kind": "data", "lane": 5, "at_us": 118.6, "bits": 2}],
    "trig_pulses": [{"at_us": 120, "width_ns": 100}, {"at_us": 180, "width_ns": 100}],
    "host": [{"op": "configure"}, {"op": "run"},
             {"op": "trace", "at_us": 60, "sources": ["external"], "pre": PRE, "post": POST,
              "arm": True, "stream": True},
             {"op": "status", "at_us": 240, "handshake": "READY"}],
    "expect": {"records": 2, "record_sources": ["external", "external"],
               "rejected_triggers": 0},
}


RAW_SCENARIO = dict(TRACE_SCENARIO, name="unit_raw", skp_interval=8, expect={
    "records": 2, "raw_records": 2, "rejected_triggers": 0})
RAW_SCENARIO["host"] = [dict(step, raw_every=1) if step["op"] == "trace" else step
                        for step in TRACE_SCENARIO["host"]]


def run_check(directory):
    stream = io.StringIO()
    code = Checker(str(directory), stream).run()
    return code, stream.getvalue()


def failures(text):
    return [line for line in text.splitlines() if line.startswith("FAIL")]


@pytest.fixture(scope="module")
def trace_case(tmp_path_factory):
    directory = tmp_path_factory.mktemp("trace")
    path = directory / "scenario.json"
    path.write_text(json.dumps(TRACE_SCENARIO))
    assert gen.main(["--scenario", str(path), "--out", str(directory / "case")]) == 0
    FakeHarness(str(directory / "case")).write_logs()
    FakeTrace(str(directory / "case"), PRE, POST).run()
    return directory / "case"


@pytest.fixture(scope="module")
def raw_case(tmp_path_factory):
    directory = tmp_path_factory.mktemp("raw")
    path = directory / "scenario.json"
    path.write_text(json.dumps(RAW_SCENARIO))
    assert gen.main(["--scenario", str(path), "--out", str(directory / "case")]) == 0
    FakeHarness(str(directory / "case")).write_logs()
    FakeTrace(str(directory / "case"), PRE, POST, raw=True).run()
    return directory / "case"


@pytest.fixture
def raw_copy(raw_case, tmp_path):
    target = tmp_path / "case"
    shutil.copytree(raw_case, target)
    return target


# Output words stop 300 ns after the second trigger, inside its window.
CLOSED_SCENARIO = dict(TRACE_SCENARIO, name="unit_closed", expect={
    "records": 2, "closed_records": 1, "rejected_triggers": 0})
OUTPUT_STOP_NS = 180300


def closed_trace(directory, close_delay_ns=256 * 20):
    path = directory / "scenario.json"
    path.write_text(json.dumps(CLOSED_SCENARIO))
    assert gen.main(["--scenario", str(path), "--out", str(directory / "case")]) == 0
    FakeHarness(str(directory / "case")).write_logs()
    aligned = directory / "case" / "aligned.log"
    lines = aligned.read_text().splitlines()
    aligned.write_text("".join(line + "\n" for line in lines
                               if float(line.split()[0]) < OUTPUT_STOP_NS))
    FakeTrace(str(directory / "case"), PRE, POST, close_delay_ns=close_delay_ns).run()
    return directory / "case"


@pytest.fixture(scope="module")
def closed_case(tmp_path_factory):
    return closed_trace(tmp_path_factory.mktemp("closed"))


@pytest.fixture
def closed_copy(closed_case, tmp_path):
    target = tmp_path / "case"
    shutil.copytree(closed_case, target)
    return target


@pytest.fixture
def trace_copy(trace_case, tmp_path):
    target = tmp_path / "case"
    shutil.copytree(trace_case, target)
    return target


def edit_records(directory, edit):
    path = directory / "records.log"
    lines = path.read_text().splitlines()
    records = []
    for line in lines:
        fields = line.split()
        records.append((fields[0], [int(word, 16) for word in fields[3:]]))
    records = edit(records)
    path.write_text("".join("%s RECORD %d %s\n" % (time, len(words),
                                                   " ".join("%08x" % word for word in words))
                            for time, words in records))


def reseal(words):
    words = list(words)
    words[-1] = rec.crc32(rec.pack(words[:-1]))
    return words


def test_checker_passes_fake_records(trace_copy):
    code, text = run_check(trace_copy)
    assert code == 0, "\n".join(failures(text))
    assert "PASS record 0 (trigger 1, aligned) matches the model byte for byte" in text
    assert "PASS record 1 (trigger 2, aligned) matches the model byte for byte" in text

    # The injected errors fall inside the first window.
    first = parse_records_log(str(trace_copy / "records.log")).records[0]
    payload = rec.parse_record(rec.pack(first.words))["payload"]
    size = rec.ALIGNED_WORDS_PER_OUTPUT
    assert any(payload[entry * size + 17] & 1 << 5 for entry in range(PRE + 1 + POST))


def test_one_payload_bit_fails_the_crc(trace_copy):
    def flip(records):
        time, words = records[0]
        words[rec.HEADER_WORDS + 5 * rec.ALIGNED_WORDS_PER_OUTPUT + 5] ^= 1 << 9
        return records
    edit_records(trace_copy, flip)
    code, text = run_check(trace_copy)
    assert code == 1
    bad = failures(text)
    assert any("record 0" in line and "framing and CRC" in line for line in bad), bad
    assert any("record 0" in line and "entry 5 lane 5" in line for line in bad), bad


def test_one_payload_bit_with_a_good_crc_fails_the_compare(trace_copy):
    def flip(records):
        time, words = records[1]
        words[rec.HEADER_WORDS + 7 * rec.ALIGNED_WORDS_PER_OUTPUT + 5] ^= 1 << 3
        records[1] = (time, reseal(words))
        return records
    edit_records(trace_copy, flip)
    code, text = run_check(trace_copy)
    assert code == 1
    bad = failures(text)
    assert any("record 1" in line and "byte for byte" in line and "entry 7 lane 5" in line
               for line in bad), bad


def test_a_wrong_mismatch_bit_fails(trace_copy):
    def flip(records):
        time, words = records[0]
        words[rec.HEADER_WORDS + 3 * rec.ALIGNED_WORDS_PER_OUTPUT + 17] ^= 1 << 10
        records[0] = (time, reseal(words))
        return records
    edit_records(trace_copy, flip)
    code, text = run_check(trace_copy)
    assert code == 1
    assert any("entry 3 mismatch and cycle data" in line for line in failures(text))


def test_a_wrong_crc_alone_fails(trace_copy):
    def corrupt(records):
        time, words = records[0]
        words[-1] ^= 0x80000000
        return records
    edit_records(trace_copy, corrupt)
    code, text = run_check(trace_copy)
    assert code == 1
    assert any("record 0 (trigger 1, aligned) framing and CRC" in line for line in failures(text))


def test_a_missing_record_fails(trace_copy):
    edit_records(trace_copy, lambda records: records[:1])
    code, text = run_check(trace_copy)
    assert code == 1
    assert any("every accepted trigger has its record" in line for line in failures(text))


def test_a_duplicated_record_fails(trace_copy):
    edit_records(trace_copy, lambda records: [records[0], records[0], records[1]])
    code, text = run_check(trace_copy)
    assert code == 1
    bad = failures(text)
    assert any("no record without its accepted trigger" in line
               or "trigger number" in line for line in bad), bad


def test_a_wrong_trigger_number_fails(trace_copy):
    def renumber(records):
        time, words = records[1]
        words[1] = 7
        records[1] = (time, reseal(words))
        return records
    edit_records(trace_copy, renumber)
    code, text = run_check(trace_copy)
    assert code == 1
    assert any("record 1" in line and "header" in line and "trigger number 7" in line
               for line in failures(text))


def test_a_missing_records_log_fails(trace_copy):
    (trace_copy / "records.log").unlink()
    code, text = run_check(trace_copy)
    assert code == 1
    assert any("records.log readable" in line for line in failures(text))


def test_checker_passes_fake_raw_records(raw_copy):
    code, text = run_check(raw_copy)
    assert code == 0, "\n".join(failures(text))
    assert "PASS record 1 (trigger 2, raw) matches the model byte for byte" in text
    follows = [line for line in text.splitlines() if "popped words follow" in line]
    assert len(follows) == 2 and " SKP" in follows[0], follows


def drop_first_pop(directory, lane):
    """Clears the pop bit of a data word in both the probe and the record."""
    raw_path = directory / "raw.log"
    lines = raw_path.read_text().splitlines()
    record = parse_records_log(str(directory / "records.log")).records[0]
    words = list(record.words)
    size = rec.RAW_WORDS_PER_ENTRY
    entries = (len(words) - rec.HEADER_WORDS - 1) // size
    target = None
    for entry in range(entries // 2, entries):
        base = rec.HEADER_WORDS + entry * size
        if words[base + 18] >> lane & 1 and not words[base + 17] >> lane & 1:
            target = entry
            break
    base = rec.HEADER_WORDS + target * size
    words[base + 18] &= ~(1 << lane)
    words[base + lane] = 0
    words[base + 16] &= ~(1 << lane | 1 << (16 + lane))
    words[base + 17] &= ~(1 << lane | 1 << (16 + lane))
    pop = words[rec.HEADER_WORDS + target * size + 18] & 0xFFFF

    # The record's entries are the last ones of the first window in raw.log.
    cycles = [int(line.split()[1], 16) for line in lines]
    breaks = [index for index in range(1, len(cycles)) if cycles[index] != cycles[index - 1] + 1]
    end = breaks[0] if breaks else len(cycles)
    line_index = end - entries + target
    fields = lines[line_index].split()
    fields[3] = "%04x" % pop
    lines[line_index] = " ".join(fields)
    raw_path.write_text("\n".join(lines) + "\n")
    words = reseal(words)
    text = (directory / "records.log").read_text().splitlines()
    text[0] = "%d RECORD %d %s" % (record.time, len(words), " ".join("%08x" % word for word in words))
    (directory / "records.log").write_text("\n".join(text) + "\n")


def test_a_lost_pop_fails_the_stream_rebuild(raw_copy):
    drop_first_pop(raw_copy, 5)
    code, text = run_check(raw_copy)
    assert code == 1
    bad = failures(text)
    assert bad and all("popped words follow" in line and "lane 5" in line for line in bad), bad


def test_busy_pins_while_armed_fail(trace_copy):
    path = trace_copy / "trace_probe.log"
    lines = path.read_text().splitlines()
    path.write_text("\n".join(line for line in lines if not line.endswith("TTS 1000")
                              or line.startswith("0 ")) + "\n")
    code, text = run_check(trace_copy)
    assert code == 1
    bad = failures(text)
    assert len(bad) == 2, bad
    assert "handshake pins follow the trace state" in bad[0], bad
    assert "handshake pins follow the state table" in bad[1], bad


def write_warning_level(directory, level):
    """A WARNING_LEVEL write at the ARM write, added to the generated expectations."""
    path = directory / "expect.json"
    expect = json.loads(path.read_text())
    arm = [write for write in expect["trace_writes"]
           if write["addr"] == 0x0020 and write["value"] & 1][0]
    expect["register_writes"].append({"cmd": arm["cmd"], "addr": 0x000B, "value": level})
    path.write_text(json.dumps(expect))
    return arm["cmd"]


def test_warning_level_reached_needs_warning_on_the_pins(trace_copy):
    command = write_warning_level(trace_copy, 0)
    checker = Checker(str(trace_copy), io.StringIO())
    checker.run()
    written = checker.command_time(command)
    code, text = run_check(trace_copy)
    bad = failures(text)
    assert len(bad) == 1 and "handshake pins follow the state table" in bad[0], bad
    assert "READY at" in bad[0] and "table gives WARNING" in bad[0], bad

    # READY shown as WARNING from the write on passes.
    path = trace_copy / "trace_probe.log"
    lines = path.read_text().splitlines()
    path.write_text("\n".join(line[:-4] + "0001" if line.endswith("TTS 1000")
                              and int(line.split()[0]) >= written - 2500 else line
                              for line in lines) + "\n")
    code, text = run_check(trace_copy)
    assert code == 0, "\n".join(failures(text))
    assert "PASS handshake pins follow the state table: " in text
    assert "WARNING" in text.split("PASS handshake pins follow the state table: ")[1].split("\n")[0]


def test_error_after_an_sdram_reset_needs_error_on_the_pins(trace_copy):
    path = trace_copy / "trace_probe.log"
    lines = path.read_text().splitlines()
    end = max(int(line.split()[0]) for line in lines)
    lines += ["%d SDRAM reset 1" % (end + 1000), "%d SDRAM reset 0" % (end + 3560)]
    path.write_text("\n".join(lines) + "\n")
    code, text = run_check(trace_copy)
    assert code == 1
    assert any("handshake pins follow the state table" in line and "table gives ERROR" in line
               for line in failures(text)), failures(text)


def test_a_rejected_trigger_with_free_slots_fails(trace_copy):
    path = trace_copy / "trace_probe.log"
    lines = path.read_text().splitlines()
    trigger = [index for index, line in enumerate(lines) if " TRIG " in line][0]
    time = int(lines[trigger].split()[0])
    lines.insert(trigger, "%d TRIG 1 0 0 0 0" % (time - 200))
    path.write_text("\n".join(lines) + "\n")
    code, text = run_check(trace_copy)
    assert code == 1
    assert any("rejected only while busy" in line for line in failures(text))


def test_pulse_trains_and_poisson_streams():
    scenario = dict(TRACE_SCENARIO, trig_pulses=[
        {"at_us": 100, "count": 5, "period_us": 2, "width_ns": 80},
        {"poisson_khz": 100, "from_us": 150, "to_us": 250}])
    case = build_case(load_scenario_dict(scenario))
    pulses = case.pulses["trig_pulses"]
    assert pulses[:5] == [[100000 + 2000 * index, 80] for index in range(5)]
    assert 5 <= len(pulses) - 5 <= 20
    assert all(after[0] - before[0] >= before[1] + 60 for before, after in zip(pulses, pulses[1:]))
    with pytest.raises(ValueError):
        build_case(load_scenario_dict(dict(TRACE_SCENARIO, trig_pulses=[
            {"at_us": 100, "width_ns": 40}])))


def load_scenario_dict(scenario):
    with tempfile.NamedTemporaryFile("w", suffix=".json") as handle:
        json.dump(scenario, handle)
        handle.flush()
        return load_scenario(handle.name)


def test_overlapping_windows_fail():
    from manresa_model.trace_check import RecordCheck, Window

    class Results:
        def __init__(self):
            self.lines = []

        def record(self, ok, name, detail=""):
            self.lines.append((ok, name, detail))

    check = RecordCheck.__new__(RecordCheck)
    check.results = Results()
    windows = []
    for span in ((100, 164), (150, 214), (300, 364)):
        window = Window(None, len(windows) + 1, 0)
        window.record = object()
        window.span = span
        windows.append(window)
    check.windows = windows
    check.check_disjoint_windows()
    ok, name, detail = check.results.lines[-1]
    assert not ok and "100..164 and 150..214" in detail
    windows[1].span = (165, 229)
    check.check_disjoint_windows()
    assert check.results.lines[-1][0]


def test_checker_passes_a_window_closed_by_the_quiet_bound(closed_copy):
    code, text = run_check(closed_copy)
    assert code == 0, "\n".join(failures(text))
    assert "PASS record 1 (trigger 2, aligned) closes the quiet bound after its last entry" in text
    assert "PASS records closed before their end: 1, expected 1" in text
    second = parse_records_log(str(closed_copy / "records.log")).records[1]
    parsed = rec.parse_record(rec.pack(second.words))
    assert parsed["closed"] and parsed["payload_words"] < (PRE + 1 + POST) * 18


def test_a_closed_record_without_its_flag_fails(closed_copy):
    def clear(records):
        time, words = records[1]
        words[2] &= ~rec.FLAG_CLOSED
        records[1] = (time, reseal(words))
        return records
    edit_records(closed_copy, clear)
    code, text = run_check(closed_copy)
    assert code == 1
    assert any("record 1" in line and "header word 2" in line for line in failures(text))


def test_a_window_closed_early_fails(tmp_path):
    case = closed_trace(tmp_path, close_delay_ns=128 * 20)
    code, text = run_check(case)
    assert code == 1
    bad = failures(text)
    assert bad and all("closes the quiet bound" in line for line in bad), bad


def test_an_output_word_at_the_quiet_bound_is_undecided():
    from manresa_model.trace_check import RecordCheck, WINDOW_QUIET_CYCLES

    class Line:
        def __init__(self, time):
            self.time = time

    class Probe:
        last_time = 100000.0

    class Owner:
        aligned = [Line(1000.0 + 20.0 * index) for index in range(10)]

        def log_end(self):
            return 100000.0

    check = RecordCheck.__new__(RecordCheck)
    check.checker = Owner()
    check.probe = Probe()
    assert check.entries_before_close(0, 10, 990.0) == (10, None)
    assert check.entries_before_close(0, 12, 990.0) == (10, None)
    bound = WINDOW_QUIET_CYCLES * 20.0
    Owner.aligned.append(Line(Owner.aligned[-1].time + bound))
    written, problem = check.entries_before_close(0, 12, 990.0)
    assert written is None and "too close" in problem
    Owner.aligned[-1] = Line(Owner.aligned[-2].time + bound + 400)
    assert check.entries_before_close(0, 12, 990.0) == (10, None)
    Owner.aligned[-1] = Line(Owner.aligned[-2].time + bound - 400)
    assert check.entries_before_close(0, 12, 990.0) == (11, None)


# ----------------------------------------------------------------------------
# RECORDS_DROP by the reset rules
# ----------------------------------------------------------------------------
CORE_RESET = [(0.0, 3000.0), (100_000.0, 102_600.0)]


def test_a_reservation_long_before_a_core_reset_is_counted():
    windows = [(99_700.0, None, None)]
    assert drop_bounds(windows, CORE_RESET, [], 110_000.0) == (1, 1)
    # The SDRAM domain's count arrives only after the crossing's release.
    assert drop_bounds(windows, CORE_RESET, [], 101_000.0) == (0, 1)


def test_a_reservation_within_the_stop_lead_of_a_core_reset_may_go_uncounted():
    assert drop_bounds([(99_790.0, None, None)], CORE_RESET, [], 110_000.0) == (0, 1)
    assert drop_bounds([(99_770.0, None, None)], CORE_RESET, [], 110_000.0) == (1, 1)


def test_a_committed_record_survives_a_core_reset():
    windows = [(50_000.0, 60_000.0, 120_000.0)]
    assert drop_bounds(windows, CORE_RESET, [], 130_000.0) == (0, 0)
    # Built just before the reset, it may still have been in the crossing.
    assert drop_bounds([(90_000.0, 95_000.0, None)], CORE_RESET, [], 110_000.0) == (0, 1)


def test_an_sdram_reset_counts_every_record_not_taken_before_it():
    windows = [(10_000.0, 11_000.0, 20_000.0), (30_000.0, 31_000.0, 49_950.0),
               (40_000.0, 41_000.0, None), (45_000.0, None, 50_040.0)]
    assert drop_bounds(windows, [(0.0, 3000.0)], [50_000.0], 60_000.0) == (1, 3)
    assert drop_bounds(windows, [(0.0, 3000.0)], [50_000.0], 49_000.0) == (0, 0)


def test_a_record_taken_more_than_480_ns_before_an_sdram_reset_is_not_counted():
    windows = [(10_000.0, 11_000.0, 49_519.0)]
    assert drop_bounds(windows, [(0.0, 3000.0)], [50_000.0], 60_000.0) == (0, 0)


def test_a_record_taken_within_480_ns_before_an_sdram_reset_may_be_counted():
    for received in (49_521.0, 49_720.0, 49_893.0):
        windows = [(10_000.0, 11_000.0, received)]
        assert drop_bounds(windows, [(0.0, 3000.0)], [50_000.0], 60_000.0) == (0, 1)


def test_a_core_reset_clears_the_sdram_count():
    windows = [(10_000.0, 11_000.0, None), (60_000.0, 61_000.0, None)]
    resets = [(0.0, 3000.0), (80_000.0, 82_600.0)]
    assert drop_bounds(windows, resets, [50_000.0], 70_000.0) == (1, 1)
    assert drop_bounds(windows, resets, [50_000.0], 90_000.0) == (0, 0)
    # The record stored before the core reset is kept, then dropped by the next
    # SDRAM reset together with the one in progress.
    assert drop_bounds(windows, resets, [50_000.0, 85_000.0], 90_000.0) == (1, 1)
    assert drop_bounds(windows + [(84_000.0, None, None)], resets, [50_000.0, 85_000.0],
                       90_000.0) == (2, 2)


def drop_read(directory, value):
    """Leave the final RECORDS_DROP read to the reset rules and give it a value."""
    path = directory / "expect.json"
    expect = json.loads(path.read_text())
    reads = [item for item in expect["expectations"] if item.get("kind") == "trace_counters"]
    for item in reads:
        item["fixed"].pop("RECORDS_DROP", None)
    path.write_text(json.dumps(expect))
    command = reads[-1]["cmd"]
    path = directory / "host.log"
    lines = []
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) == 11 and fields[1] == str(command) and fields[2] == "rd":
            fields[9] = "%08x" % value
            line = " ".join(fields)
        lines.append(line)
    path.write_text("\n".join(lines) + "\n")


def test_records_drop_is_judged_by_the_reset_rules(trace_copy):
    drop_read(trace_copy, 0)
    code, text = run_check(trace_copy)
    assert code == 0, "\n".join(failures(text))

    drop_read(trace_copy, 1)
    code, text = run_check(trace_copy)
    assert code == 1
    assert any("RECORDS_DROP 1, reset rules give 0..0" in line for line in failures(text))


def test_a_register_trigger_is_timed_from_the_write_take():
    assert trigger_write_take(300167.0, [215000.0, 300000.0]) == 300000.0
    assert trigger_write_take(300400.0, [300000.0]) == 300000.0


def test_a_register_trigger_far_from_every_write_take_fails():
    # The answer of the write, 2.81 us after its take, is not a take
    assert trigger_write_take(300167.0, [302810.0]) is None
    assert trigger_write_take(300401.0, [300000.0]) is None
    assert trigger_write_take(300167.0, [None]) is None
    assert trigger_write_take(300167.0, []) is None


def test_records_carry_the_model_stamps(trace_copy):
    records = parse_records_log(str(trace_copy / "records.log")).records
    for record in records:
        parsed = rec.parse_record(rec.pack(record.words))
        assert parsed["table_count"] == parsed["trigger_index"] + 1
        valid = [lane for lane in (0, 5, 10, 15) if parsed["stamps"][lane] >> 20 & 1]
        assert valid == [lane for lane in (0, 5, 10, 15) if parsed["in_sync"] >> lane & 1]


def test_a_wrong_stamp_fails(trace_copy):
    def change(records):
        time, words = records[1]
        words[rec.STAMP_TABLE_WORD + 10] ^= 1 << 19
        records[1] = (time, reseal(words))
        return records
    edit_records(trace_copy, change)
    code, text = run_check(trace_copy)
    assert code == 1
    assert any("record 1" in line and "SKP stamp of lane 10" in line and "changed" in line
               for line in failures(text)), failures(text)


def test_a_wrong_stamp_count_fails(trace_copy):
    def change(records):
        time, words = records[0]
        words[11] += 1
        records[0] = (time, reseal(words))
        return records
    edit_records(trace_copy, change)
    code, text = run_check(trace_copy)
    assert code == 1
    assert any("record 0" in line and "output-word count at the stamp table" in line
               for line in failures(text)), failures(text)


def test_a_wrong_raw_stamp_fails(raw_copy):
    def change(records):
        time, words = records[0]
        words[rec.STAMP_TABLE_WORD + 5] = 0
        records[0] = (time, reseal(words))
        return records
    edit_records(raw_copy, change)
    code, text = run_check(raw_copy)
    assert code == 1
    assert any("record 0" in line and "SKP stamp of lane 5" in line for line in failures(text))


def test_phase_pair_comparison_takes_aligned_stamps_exactly(trace_copy):
    import compare_record_crcs

    assert compare_record_crcs.self_test(str(trace_copy)) is None
    records = compare_record_crcs.load(str(trace_copy))
    lane = next(lane for lane in range(16) if records[0][rec.STAMP_TABLE_WORD + lane])
    shifted = [list(words) for words in records]
    shifted[0][3] += 7
    shifted[0][11] += 7
    assert compare_record_crcs.compare(records, [reseal(words) for words in shifted]) == []
    shifted[0][rec.STAMP_TABLE_WORD + lane] += 1
    problems = compare_record_crcs.compare(records, [reseal(words) for words in shifted])
    assert len(problems) == 1 and "SKP stamp of lane %d" % lane in problems[0]


def test_phase_pair_comparison_lets_raw_ages_move_together(trace_copy):
    import compare_record_crcs

    records = [list(words) for words in compare_record_crcs.load(str(trace_copy))]
    records[0][0] = records[0][0] & 0x00FFFFFF | rec.TYPE_RAW << 24
    records[0][rec.STAMP_TABLE_WORD:rec.HEADER_WORDS] = [0] * 16
    for lane in (3, 9):
        records[0][rec.STAMP_TABLE_WORD + lane] = 1 << 20 | 4 << 16 | 100 * lane
    records = [reseal(words) for words in records]
    together = [list(words) for words in records]
    for lane in (3, 9):
        together[0][rec.STAMP_TABLE_WORD + lane] += 2
    assert compare_record_crcs.compare(records, [reseal(words) for words in together]) == []
    apart = [list(words) for words in together]
    apart[0][rec.STAMP_TABLE_WORD + 9] += 1
    problems = compare_record_crcs.compare(records, [reseal(words) for words in apart])
    assert len(problems) == 1 and "SKP stamp of lane 3" in problems[0]
