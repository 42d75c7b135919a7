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
from manresa_model.stamps import (
    StampHistory, StampTable, stamp_age, stamp_fields, stamped_index,
)
from manresa_model.trace_check import RecordCheck, stamps_across_wrap

ALL = 0xFFFF


# ----------------------------------------------------------------------------
# Stamp rules
# ----------------------------------------------------------------------------
def step(table, index, in_sync, flags):
    return table.step(index, in_sync, flags)[:2]


def test_first_set_is_the_reference_and_a_new_length_changes():
    table = StampTable()
    assert step(table, 0, ALL, {2: 4}) == (0, 0)
    assert table.words(1, ALL)[0][2] == 0 | 4 << 16 | 1 << 20
    assert step(table, 1, ALL, {}) == (0, 0)
    assert step(table, 600, ALL, {2: 4}) == (0, 0)
    assert step(table, 1200, ALL, {2: 5}) == (1 << 2, 0)
    assert stamp_fields(table.words(1201, ALL)[0][2]) == (0, 5, True, True)

    # The changed flag stays with the stamp until the next set reloads it
    step(table, 1201, ALL, {})
    assert stamp_fields(table.words(1202, ALL)[0][2]) == (1, 5, True, True)
    step(table, 1800, ALL, {2: 5})
    assert stamp_fields(table.words(1801, ALL)[0][2]) == (0, 5, False, True)


def test_leaving_sync_clears_stamp_and_reference():
    table = StampTable()
    table.step(0, ALL, {0: 4, 1: 4})
    table.step(1, ALL & ~1, {})
    words, _ = table.words(2, ALL)
    assert words[0] == 0 and words[1] != 0

    # After the clear the next set of lane 0 is a reference again
    assert step(table, 700, ALL, {0: 6}) == (0, 0)


def test_change_after_resync_fires():
    table = StampTable()
    table.step(0, ALL, {1: 4})
    table.restart()
    assert table.words(1, ALL)[0][1] == 0
    assert step(table, 600, ALL, {1: 6}) == (1 << 1, 0)
    assert stamp_fields(table.words(601, ALL)[0][1]) == (0, 6, True, True)


def test_core_reset_clears_the_reference():
    table = StampTable()
    table.step(0, ALL, {1: 4})
    table.reset()
    assert step(table, 600, ALL, {1: 6}) == (0, 0)


def test_several_lanes_change_at_one_word():
    table = StampTable()
    table.step(10, ALL, {3: 4, 7: 4, 9: 4})
    changed, _ = step(table, 600, ALL, {3: 5, 7: 3, 9: 4})
    assert changed == 1 << 3 | 1 << 7
    words, _ = table.words(601, ALL)
    assert [stamp_fields(words[lane])[2] for lane in (3, 7, 9)] == [True, True, False]


def test_table_is_valid_only_for_lanes_in_sync_at_the_entry():
    table = StampTable()
    table.step(10, ALL, {3: 4, 7: 4})
    words, _ = table.words(11, 1 << 7)
    assert words[3] == 0 and words[7] != 0


def test_an_unknown_length_leaves_the_table_unknown():
    table = StampTable()
    table.step(10, ALL, {3: 4})
    assert step(table, 600, ALL, {3: None}) == (0, 1 << 3)
    assert table.words(601, ALL) == (None, [3])
    assert table.words(601, ALL & ~(1 << 3))[0] is not None


def test_ages_and_the_16_bit_wrap():
    assert stamp_age(0x10005, 0x10004) == 0
    assert stamp_age(0x10005, 0x0FFF0) == 0x14
    assert stamp_age(0x10005, 0x0005) == 0xFFFF
    assert stamp_age(0x10005, 0x0004) == 0
    assert stamp_age(0x00002, 0xFFFFFFFE) == 3
    assert stamped_index(0x14, 0x10005) == 0xFFF0
    assert stamped_index(3, 0x00002) == 0xFFFFFFFE


def test_history_reads_the_table_at_any_restart():
    history = StampHistory()
    for index in range(1000):
        flags = {5: 4} if index in (100, 700) else {6: 3} if index == 300 else {}
        history.step(ALL, flags)
    words, _ = history.table_at(0, 999, ALL)
    assert stamp_fields(words[5]) == (299, 4, False, True)
    assert stamp_fields(words[6]) == (699, 3, False, True)

    # A restart after the stamped word keeps the stamp out of the table
    words, _ = history.table_at(400, 999, ALL)
    assert words[6] == 0 and stamp_fields(words[5])[0] == 299

    # The table at the changed word itself has age 0, whatever the restart
    for restart in (0, 50, 700):
        assert stamp_fields(history.table_at(restart, 700, ALL)[0][5])[0] == 0


def test_stamp_words_do_not_depend_on_the_restart():
    history = StampHistory()
    for index in range(3000):
        history.step(ALL, {2: 4 if index < 1500 else 5} if index % 600 == 17 else {})
    tables = {restart: history.table_at(restart, 1817, ALL)[0] for restart in (0, 3, 9, 1000)}
    assert len({tuple(words) for words in tables.values()}) == 1
    assert stamp_fields(tables[0][2]) == (0, 5, True, True)


def test_history_ages_wrap_at_16_bits():
    history = StampHistory()
    for index in range(70000):
        history.step(1 << 4, {4: 4} if index == 10 else {})
    assert stamp_fields(history.table_at(0, 69999, 1 << 4)[0][4])[0] == (69999 - 10) & 0xFFFF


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


# ----------------------------------------------------------------------------
# Sets counted only from a first word deleted in the mask
# ----------------------------------------------------------------------------
def flag_check(pops):
    """Lane 2 in sync on output words 2 to 39 from 1040 ns, its content word 10
    (output word 12) the first after a six-word set, with the given first-word pops."""
    lines = [SimpleNamespace(time=1000.0 + 20.0 * index, mask=1 << 2 if index >= 2 else 0)
             for index in range(40)]
    matched = {lane: [-1] * len(lines) for lane in range(16)}
    matched[2] = list(range(-2, 38))
    skp_length = [0] * 40
    skp_length[10] = 6
    check = RecordCheck.__new__(RecordCheck)
    check.results = Results(io.StringIO())
    check.checker = SimpleNamespace(aligned=lines, matched=matched,
                                    contents={2: SimpleNamespace(skp_length=skp_length)})
    check.probe = SimpleNamespace(skp_first=[pops if lane == 2 else [] for lane in range(16)])
    check.walk_stamps()
    return check


def test_a_set_whose_first_word_was_in_the_mask_is_flagged():
    check = flag_check([(900.0, 1)])
    assert check.line_flags(12) == {2: 6}
    assert stamp_fields(check.table_at(0, 20, 1 << 2)[0][2]) == (8, 6, False, True)


def test_partial_set_at_a_join_is_not_stamped():
    check = flag_check([(900.0, 0)])
    assert check.line_flags(12) == {}
    assert check.table_at(0, 20, 1 << 2)[0][2] == 0
    assert "SKP sets cut at a join and not stamped: 1, lane 2 at 1240 ns" in \
        check.results.stream.getvalue()


def test_the_latest_first_word_before_the_output_word_decides():
    assert flag_check([(500.0, 0), (900.0, 1), (1300.0, 0)]).line_flags(12) == {2: 6}
    assert flag_check([(500.0, 1), (900.0, 0)]).line_flags(12) == {}


def test_a_flag_without_a_probed_first_word_is_not_known():
    check = flag_check([])
    assert check.line_flags(12) == {2: None}
    assert check.table_at(0, 20, 1 << 2) == (None, [2])


def test_a_record_with_a_stamp_across_the_wrap_is_counted():
    words = [0] * rec.HEADER_WORDS
    words[11] = 65584
    words[rec.STAMP_TABLE_WORD + 4] = 1 << 20 | 4 << 16 | 470
    assert stamps_across_wrap(words)
    words[rec.STAMP_TABLE_WORD + 4] = 1 << 20 | 4 << 16 | 40
    assert not stamps_across_wrap(words)
    words[11] = 2
    words[rec.STAMP_TABLE_WORD + 4] = 1 << 20 | 4 << 16 | 3
    assert stamps_across_wrap(words)
