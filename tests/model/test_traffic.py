# ============================================================================
# test_traffic.py : patterns, retimer SKP lengths, clocks and lane layout
# ============================================================================

import random

import pytest

from manresa_model.constants import BLOCK_BITS, SKP_LENGTHS, UI_NOMINAL_X3_FS, WORD_SKP
from manresa_model.hostcmd import HostProgram
from manresa_model.patterns import (
    block_start_violations, build_patterns, check_pattern, uniqueness_violations,
    window_distance,
)
from manresa_model.traffic import (
    Gap, GroupClock, group_skp_lengths, lane_skp_lengths, skp_bits, ui_for_ppm,
)


@pytest.mark.parametrize("length,mode", [(128, "shared"), (512, "shared"), (256, "lane")])
def test_pattern_rules(length, mode):
    patterns = build_patterns(random.Random(length), length, 16, mode, os_blocks=3)
    for pattern in patterns:
        check_pattern(pattern)
        assert not uniqueness_violations(pattern)
        assert not block_start_violations(pattern)
        for start in range(1, length):
            assert window_distance(pattern.words, start, pattern.alignment_block) > 48
    if mode == "shared":
        assert all(pattern.words[4:] == patterns[0].words[4:] for pattern in patterns)
        assert len({tuple(pattern.alignment_block) for pattern in patterns}) == 16


def test_pattern_rule_detects_a_copy():
    pattern = build_patterns(random.Random(1), 128, 1)[0]
    pattern.words[40:44] = pattern.alignment_block
    pattern.words[40] ^= 0xFF
    assert 40 in uniqueness_violations(pattern)
    pattern.words[8] = WORD_SKP ^ 1
    assert 2 in block_start_violations(pattern)
    with pytest.raises(ValueError):
        check_pattern(pattern)


def test_pattern_load_sequence():
    patterns = build_patterns(random.Random(2), 128, 16, "shared", os_blocks=1)
    program = HostProgram()
    program.configure(patterns, [0, 3], "shared")
    text = program.text().splitlines()
    assert text[1] == "wr 0004 00000080"
    assert text[2] == "wr 0010 00040010"
    bursts = [line.split() for line in text if line.startswith("wrfix")]
    assert sum(int(burst[2], 16) for burst in bursts) == 124 + 2 * 4
    loaded = [int(word, 16) for burst in bursts[:-2] for word in burst[3:]]
    assert loaded == patterns[0].words[4:]
    assert bursts[-1][3:] == ["%08x" % word for word in patterns[3].alignment_block]
    assert "wr 0012 00000001" in text
    assert text[-3] == "wr 0003 00000009"


@pytest.mark.parametrize("ppm", [-100, -30, 0, 50, 100])
def test_retimer_tracks_drift(ppm):
    ui = ui_for_ppm(ppm)
    interval = 32
    lengths = group_skp_lengths(ui, interval, 3000)
    assert set(lengths) <= {12, 16, 20}
    # Content time of the lane against the 600 MHz reference, in fs x 3
    sent = 0
    reference = 0
    worst = 0
    for length in lengths:
        sent += (interval * BLOCK_BITS + skp_bits(length)) * 3 * ui
        reference += (interval + 1) * BLOCK_BITS * UI_NOMINAL_X3_FS
        worst = max(worst, abs(sent - reference))
    assert worst <= 40 * 3 * ui
    steps = sum(length - 16 for length in lengths) / 4
    expected = ppm * 1e-6 * 3000 * (interval + 1) * BLOCK_BITS / 32
    assert abs(steps - expected) <= 1.5


def test_lane_lengths_keep_the_average():
    rng = random.Random(4)
    group = group_skp_lengths(ui_for_ppm(100), 32, 5000)
    lanes = [lane_skp_lengths(group, rng, 8) for _ in range(4)]
    for lengths in lanes:
        assert set(lengths) <= set(SKP_LENGTHS)
        assert set(lengths) == set(SKP_LENGTHS)
        debt = 0
        for mine, base in zip(lengths, group):
            debt += mine - base
            assert abs(debt) <= 8
    assert len({tuple(lengths) for lengths in lanes}) == 4
    quiet = lane_skp_lengths(group, rng, 8, change=0.0)
    assert quiet == group


def test_clock_slots_with_pause_and_drop():
    ui = ui_for_ppm(0)
    clock = GroupClock(ui, 0, 1000, [Gap(10_000_000, 3_000_000, "pause"),
                                      Gap(50_000_000, 1_000_000, "drop")])
    slot = clock.first_slot_at_or_after(10_000_000)
    assert clock.slot_time(slot - 1) < 10_000_000
    assert clock.slot_time(slot) >= 13_000_000
    assert clock.slot_time(slot) - clock.slot_time(slot - 1) == ui + 3_000_000
    (first, end, gap), = clock.drop_ranges()
    assert clock.slot_time(first) >= 50_000_000 > clock.slot_time(first - 1)
    assert clock.slot_time(end) >= 51_000_000 > clock.slot_time(end - 1)
    assert not gap.detected
    assert Gap(0, 4_900_000_000, "drop").detected
    with pytest.raises(ValueError):
        Gap(0, 2_560_000_000, "drop").detected
