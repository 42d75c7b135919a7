# ============================================================================
# test_lanepath.py : alignment arc, rejoin window, periodic check and content
# ============================================================================

import random

from manresa_model.constants import TAG_BLOCK_START
from manresa_model.lanepath import (
    alignment_match, choose_arc, generator_address, initial_delays, periodic_miss,
    predict_alignment, rejoin_delay,
)


def test_arc_across_the_wrap():
    # Start inside the skew spread with L = 512
    positions = {0: 500, 1: 510, 2: 5, 3: 12}
    reference, delays = initial_delays(positions, 512)
    assert reference == 500
    assert delays == {0: 32, 1: 22, 2: 15, 3: 8}
    for lane, position in positions.items():
        output = position + delays[lane]
        assert generator_address(output, reference, 512) == 0


def test_arc_short_pattern_is_not_one_period_late():
    # Lane 1 eight words ahead of lane 0 with L = 128
    reference, delays = initial_delays({0: 70, 1: 62}, 128)
    assert reference == 62
    assert delays == {0: 24, 1: 32}


def test_arc_prefers_most_lanes_then_span_then_lane():
    reference, members = choose_arc({0: 100, 1: 104, 2: 110, 3: 300}, 512)
    assert reference == 100 and members == [0, 1, 2]
    reference, members = choose_arc({0: 10, 1: 40, 2: 200, 3: 220}, 512)
    assert reference == 200 and members == [2, 3]
    reference, members = choose_arc({0: 10, 1: 30, 2: 200, 3: 220}, 512)
    assert reference == 10 and members == [0, 1]
    reference, members = choose_arc({0: 0, 1: 32, 2: 33}, 128)
    assert reference == 32 and members == [1, 2]
    reference, members = choose_arc({0: 50, 1: 10, 2: 60, 3: 20}, 512)
    assert reference == 50 and members == [0, 2]


def test_rejoin_window():
    assert rejoin_delay(100 + 32, 100, 128) == 0
    assert rejoin_delay(100 - 32, 100, 128) == 64
    assert rejoin_delay(100 + 33, 100, 128) is None
    assert rejoin_delay(100 - 33, 100, 128) is None
    assert rejoin_delay(5, 120, 128) == 32 - 13
    assert rejoin_delay(120, 5, 128) == 32 + 13


def test_prediction_with_a_lane_beyond_the_limit():
    positions = {lane: float(lane) for lane in range(15)}
    positions[15] = 14.0 + 45.0
    reference, outcome = predict_alignment(positions, 128)
    assert reference == 0.0
    assert all(outcome[lane][1] == "aligned" for lane in range(15))
    assert outcome[15][1] == "refused"
    positions[15] = 30.0
    assert predict_alignment(positions, 128)[1][15][1] == "uncertain"


def test_alignment_thresholds():
    rng = random.Random(3)
    block = [rng.getrandbits(32) for _ in range(4)]
    words = [block[0] | TAG_BLOCK_START] + block[1:]

    def with_errors(count):
        result = list(words)
        for bit in rng.sample(range(128), count):
            result[bit // 32] ^= 1 << (bit % 32)
        return result

    assert alignment_match(with_errors(16), block)
    assert not alignment_match(with_errors(17), block)
    assert not periodic_miss(with_errors(16), block)
    assert periodic_miss(with_errors(17), block)
    assert periodic_miss([block[0]] + block[1:], block)
    assert not alignment_match([block[0]] + block[1:], block)
