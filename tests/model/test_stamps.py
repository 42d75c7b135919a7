# ============================================================================
# test_stamps.py : SKP stamps, changes and the SKP-length trigger check
# ============================================================================

import io
from types import SimpleNamespace

from manresa_model import records as rec
from manresa_model.check import Results
from manresa_model.constants import (
    REG_SKP_LANES, REG_TRACE_CONTROL, REG_TRIGGER_ENABLE, REG_TRIGGER_LANES, TAG_SKP,
)
from manresa_model.lanepath import compare
from manresa_model.scenario import build_case, load_scenario
from manresa_model.stamps import StampTable, full_index, stamp_fields
from manresa_model.trace_check import RecordCheck

ALL = 0xFFFF


# ----------------------------------------------------------------------------
# Stamp rules
# ----------------------------------------------------------------------------
def test_first_set_is_the_reference_and_a_new_length_changes():
    table = StampTable()
    assert table.step(0, ALL, {2: 4}) == (0, 0)
    assert table.words(ALL)[0][2] == 0 | 4 << 16 | 1 << 20
    assert table.step(1, ALL, {}) == (0, 0)
    assert table.step(600, ALL, {2: 4}) == (0, 0)
    assert table.step(1200, ALL, {2: 5}) == (1 << 2, 0)
    assert stamp_fields(table.words(ALL)[0][2]) == (1200, 5, True, True)

    # The changed flag stays with the stamp until the next set reloads it
    table.step(1201, ALL, {})
    assert stamp_fields(table.words(ALL)[0][2]) == (1200, 5, True, True)
    table.step(1800, ALL, {2: 5})
    assert stamp_fields(table.words(ALL)[0][2]) == (1800, 5, False, True)


def test_leaving_sync_or_a_restart_clears_the_stamp():
    table = StampTable()
    table.step(0, ALL, {0: 4, 1: 4})
    table.step(1, ALL & ~1, {})
    words, _ = table.words(ALL)
    assert words[0] == 0 and words[1] != 0

    # After the clear the next set of lane 0 is a reference again
    assert table.step(700, ALL, {0: 6}) == (0, 0)
    table.clear()
    assert table.step(0, ALL, {1: 6}) == (0, 0)
    assert table.words(ALL)[0][0] == 0


def test_several_lanes_change_at_one_word():
    table = StampTable()
    table.step(10, ALL, {3: 4, 7: 4, 9: 4})
    changed, _ = table.step(600, ALL, {3: 5, 7: 3, 9: 4})
    assert changed == 1 << 3 | 1 << 7
    words, _ = table.words(ALL)
    assert [stamp_fields(words[lane])[2] for lane in (3, 7, 9)] == [True, True, False]


def test_table_is_valid_only_for_lanes_in_sync_at_the_entry():
    table = StampTable()
    table.step(10, ALL, {3: 4, 7: 4})
    words, _ = table.words(1 << 7)
    assert words[3] == 0 and words[7] != 0


def test_an_unknown_length_leaves_the_table_unknown():
    table = StampTable()
    table.step(10, ALL, {3: 4})
    assert table.step(600, ALL, {3: None}) == (0, 1 << 3)
    assert table.words(ALL) == (None, [3])
    assert table.words(ALL & ~(1 << 3))[0] is not None


def test_full_index_across_a_wrap():
    assert full_index(0xFFF0, 0x10005) == 0xFFF0
    assert full_index(0x0003, 0x10005) == 0x10003
    assert full_index(0x0004, 0x10005) == 0x10004
    assert full_index(0x0005, 0x10005) == 0x0005


def test_compare_ignores_the_skp_tag():
    assert compare(0x1_2345_6789 | TAG_SKP, 0x1_2345_6789) == (0, False)
    assert compare(0x1_2345_6789 | TAG_SKP, 0x1_2345_6788)[1]


# ----------------------------------------------------------------------------
# Model content
# ----------------------------------------------------------------------------
BASE_SCENARIO = {
    "name": "unit_stamps", "seed": 12, "pattern_length": 128, "sim_end_us": 200,
    "lanes": [0, 1, 4], "skew_symbols": {"spread": 8},
    "groups": [{"ppm": 0}, {"ppm": 0}, {"ppm": 0}, {"ppm": 0}],
    "skp_lane_debt": 0,
    "host": [{"op": "configure"}, {"op": "run"}],
}


def scenario_file(tmp_path, **changes):
    import json
    path = tmp_path / "scenario.json"
    path.write_text(json.dumps(dict(BASE_SCENARIO, **changes)))
    return load_scenario(str(path))


def set_lengths(content):
    return [length for length in content.skp_length if length]


def test_fixed_lengths_without_drift(tmp_path):
    case = build_case(scenario_file(tmp_path))
    for lane in (0, 1, 4):
        lengths = set_lengths(case.contents[lane])
        assert len(lengths) > 10 and set(lengths) == {4}


def test_forced_lengths_and_a_corrected_bit_error(tmp_path):
    case = build_case(scenario_file(
        tmp_path, skp_force=[{"lane": 1, "at_us": 100, "count": 1, "symbols": 24}],
        errors=[{"kind": "skp_symbol", "lane": 4, "at_us": 100, "symbol": 2}]))
    assert 6 in set_lengths(case.contents[1])
    assert set(set_lengths(case.contents[0])) == {4}
    # One bit error in an AA symbol leaves the set whole and its length true
    assert set(set_lengths(case.contents[4])) == {4}
    assert len(set_lengths(case.contents[4])) == len(set_lengths(case.contents[0]))


# ----------------------------------------------------------------------------
# Trigger check in both directions
# ----------------------------------------------------------------------------
ARM_NS = 10000.0
ARMED_NS = 12000.0
DELAY_NS = 40.0


def trigger_check(changes, events, enable=0x20, skp_lanes=0x0003, arm_clear_ns=None):
    lines = [SimpleNamespace(time=1000.0 + 20.0 * index, mask=ALL) for index in range(2000)]
    stream = io.StringIO()
    writes = [(100.0, REG_TRIGGER_ENABLE, enable), (100.0, REG_TRIGGER_LANES, ALL),
              (100.0, REG_SKP_LANES, skp_lanes), (ARM_NS, REG_TRACE_CONTROL, 1)]
    if arm_clear_ns is not None:
        writes.append((arm_clear_ns, REG_TRACE_CONTROL, 0))
    check = RecordCheck.__new__(RecordCheck)
    check.results = Results(stream)
    check.checker = SimpleNamespace(aligned=lines)
    check.config_writes = writes
    check.core_resets = []
    check.line_times = [line.time for line in lines]
    check.probe = SimpleNamespace(
        trace=[(ARM_NS + 20, 1, 0, 1), (ARMED_NS, 2, 0, 0)],
        triggers=[SimpleNamespace(time=time, event=1) for time in events])
    check.trace_times = [time for time, _, _, _ in check.probe.trace]
    check.stamp_changes = [0] * len(lines)
    check.stamp_unknown = [0] * len(lines)
    for index, mask in changes.items():
        check.stamp_changes[index] = mask
    check.check_skp_triggers()
    return check.results, stream.getvalue()


def line_time(index):
    return 1000.0 + 20.0 * index


def test_every_change_has_its_trigger():
    changes = {700: 0b01, 900: 0b10, 901: 0b11}
    results, text = trigger_check(changes, [line_time(index) + DELAY_NS for index in changes])
    assert results.failed == 0, text
    assert "triggers 40 ns after the output word" in text


def test_a_missing_trigger_fails():
    changes = {700: 0b01, 900: 0b10, 901: 0b11}
    results, text = trigger_check(changes, [line_time(700) + DELAY_NS, line_time(900) + DELAY_NS])
    assert results.failed == 1
    assert "FAIL SKP-length changes of watched lanes while armed give a trigger: 1 of 3" in text


def test_a_trigger_without_a_change_fails():
    changes = {700: 0b01}
    events = [line_time(700) + DELAY_NS, line_time(1200) + DELAY_NS]
    results, text = trigger_check(changes, events)
    assert results.failed == 1
    assert "FAIL no trigger without a model change" in text


def test_unwatched_lanes_and_a_clear_arm_expect_no_trigger():
    # Lane 4 is not in SKP_LANES, and the change at word 1900 comes after ARM is cleared
    changes = {700: 1 << 4, 800: 0b01, 1900: 0b01}
    results, text = trigger_check(changes, [line_time(800) + DELAY_NS],
                                  arm_clear_ns=line_time(1500))
    assert results.failed == 0, text
    assert "1 while armed" in text


def test_no_check_without_source_6():
    results, text = trigger_check({700: 0b01}, [], enable=0x04)
    assert results.failed == 0 and results.passed == 0
    assert rec.SOURCE_SKP_LENGTH == 6
