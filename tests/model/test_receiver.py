# ============================================================================
# test_receiver.py : block parse, SKP tagging and block lock
# ============================================================================

import random

import pytest

from manresa_model.bitstream import BitWriter, flip_bit, read_bits
from manresa_model.constants import TAG_BLOCK_START, TAG_HDR_ERR, TAG_OS, TAG_SKP
from manresa_model.patterns import build_patterns
from manresa_model.receiver import (
    HUNT, KIND_DATA, KIND_OS, KIND_SKP, LOCKED, RESTART_GROUP_BITS, SKP_SIGNATURE, VERIFY,
    Receiver, find_signature, parse_at, track,
)
from manresa_model.relock_histogram import build_stream
from manresa_model.traffic import (
    apply_errors, lane_skp_lengths, random_error_positions, skp_bits, skp_value,
)


@pytest.fixture(scope="module")
def pattern():
    return build_patterns(random.Random(11), 128, 1, os_blocks=2)[0]


def single_block(value, nbits):
    writer = BitWriter()
    writer.put(value, nbits)
    writer.put(0, 256)
    return bytearray(writer.getvalue())


def test_bit_order():
    bits = single_block(skp_value(8), skp_bits(8))
    assert read_bits(bits, 0, 1) == 1 and read_bits(bits, 1, 1) == 0
    assert read_bits(bits, 2, 8) == 0xAA
    assert read_bits(bits, 2 + 8 * 4, 8) == 0xE1
    assert read_bits(bits, 2 + 8 * 5, 24) == 0


@pytest.mark.parametrize("symbols", [8, 12, 16, 20, 24])
def test_skp_length_and_tags(symbols):
    block = parse_at(single_block(skp_value(symbols), skp_bits(symbols)), 0)
    assert block.kind == KIND_SKP
    assert block.length == skp_bits(symbols)
    assert len(block.words) == symbols // 4
    assert all(word & TAG_SKP and word & TAG_OS for word in block.words)
    assert block.words[0] & TAG_BLOCK_START


@pytest.mark.parametrize("symbols", [8, 16, 24])
def test_single_error_keeps_skp(symbols):
    for position in range(skp_bits(symbols)):
        bits = single_block(skp_value(symbols), skp_bits(symbols))
        flip_bit(bits, position)
        block = parse_at(bits, 0)
        assert block.kind == KIND_SKP, position
        assert block.length == skp_bits(symbols), position
        assert bool(block.words[0] & TAG_HDR_ERR) == (position < 2)


def test_two_errors_turn_skp_into_data():
    bits = single_block(skp_value(16), skp_bits(16))
    flip_bit(bits, 1)
    flip_bit(bits, 5)
    block = parse_at(bits, 0)
    assert block.kind == KIND_DATA and block.length == 130
    assert block.words[0] & TAG_HDR_ERR


def test_data_and_os_blocks(pattern):
    data_block = next(block for block in range(32) if not pattern.os_flags[block])
    os_block = next(block for block in range(32) if pattern.os_flags[block])
    parsed = parse_at(single_block(pattern.block_value(data_block), 130), 0)
    assert parsed.kind == KIND_DATA
    assert parsed.words == [pattern.word36(4 * data_block + index) for index in range(4)]
    parsed = parse_at(single_block(pattern.block_value(os_block), 130), 0)
    assert parsed.kind == KIND_OS
    assert parsed.words == [pattern.word36(4 * os_block + index) for index in range(4)]

    bits = single_block(pattern.block_value(os_block), 130)
    flip_bit(bits, 0)
    parsed = parse_at(bits, 0)
    assert parsed.kind == KIND_DATA
    assert all(word & TAG_HDR_ERR and not word & TAG_OS for word in parsed.words)


def lock_on(bits, start, limit):
    receiver = Receiver(bits, start, limit)
    receiver.run(record=True)
    return receiver


def test_lock_on_clean_stream(pattern):
    rng = random.Random(5)
    lengths = lane_skp_lengths([16] * 64, rng, 8)
    bits, length = build_stream(pattern, 600, 32, lengths)
    for start in (0, 1, 57, 129, 1000, 4321):
        receiver = lock_on(bits, start, length)
        assert receiver.state == LOCKED
        reference, _ = track(bits, 0, length)
        boundaries = {block.position for block in reference}
        assert receiver.lock_position in boundaries
        assert all(block.position in boundaries for block in receiver.blocks)
        assert all(block.header_ok for block in receiver.blocks)
        first = next(index for index, block in enumerate(reference)
                     if block.position == receiver.lock_position)
        assert [block.words for block in receiver.blocks] == \
               [block.words for block in reference[first:first + len(receiver.blocks)]]


def test_lock_on_errored_stream(pattern):
    rng = random.Random(6)
    lengths = lane_skp_lengths([16] * 64, rng, 8)
    bits, length = build_stream(pattern, 900, 32, lengths)
    clean = bytes(bits)
    errors = random_error_positions(rng, 1e-4, length)
    apply_errors(bits, errors)
    assert errors
    reference = track(clean, 0, length)[0]
    boundaries = {block.position for block in reference}
    for start in (3, 777, 2000):
        receiver = lock_on(bits, start, length)
        assert receiver.lock_position in boundaries
        assert not any(state != LOCKED for _, state in receiver.events[-1:])


def test_hunt_retests_after_one_invalid_header(pattern):
    bits, length = build_stream(pattern, 200, 0, [16])
    flip_bit(bits, 130 * 3)
    receiver = Receiver(bits, 0, length)
    receiver.run(record=False, stop_at_lock=True)
    assert receiver.lock_position is not None
    assert receiver.lock_position % 130 == 0
    assert receiver.lock_position <= 130 * (8 + 1 + 32 + 1)


def test_locked_drops_after_eight_invalid_headers(pattern):
    bits, length = build_stream(pattern, 300, 0, [16])
    for block in range(100, 108):
        flip_bit(bits, 130 * block)
    assert track(bits, 0, length)[1] == 130 * 107
    for block in range(100, 107):
        flip_bit(bits, 130 * block)
    assert track(bits, 0, length)[1] is None


# ----------------------------------------------------------------------------
# VERIFY
# ----------------------------------------------------------------------------
def first_lock(bits, length):
    receiver = Receiver(bits, 0, length)
    receiver.run(record=False, stop_at_lock=True)
    return receiver


def test_verify_counts_the_hunt_header(pattern):
    bits, length = build_stream(pattern, 200, 0, [16])
    receiver = first_lock(bits, length)
    header, from_skp, _ = receiver.verify_starts[0]
    assert (header, from_skp) == (130 * 7, False)
    assert receiver.lock_position == 130 * (7 + 31)


def test_verify_tolerates_one_invalid_header(pattern):
    bits, length = build_stream(pattern, 200, 0, [16])
    flip_bit(bits, 130 * 12)
    receiver = first_lock(bits, length)
    assert [state for _, state in receiver.events] == [VERIFY, LOCKED]
    assert receiver.lock_position == 130 * (7 + 32)


def test_verify_fails_at_second_invalid_header_apart(pattern):
    bits, length = build_stream(pattern, 200, 0, [16])
    flip_bit(bits, 130 * 12)
    flip_bit(bits, 130 * 20)
    receiver = first_lock(bits, length)
    assert receiver.events[:2] == [(130 * 7 + 1, VERIFY), (130 * 20 + 1, HUNT)]
    assert receiver.lock_position > 130 * 20


# ----------------------------------------------------------------------------
# Returns to HUNT and the loss window
# ----------------------------------------------------------------------------
def test_hunt_restarts_after_the_chosen_offset(pattern):
    bits, length = build_stream(pattern, 200, 0, [16])
    flip_bit(bits, 130 * 12)
    flip_bit(bits, 130 * 20 + 1)
    receiver = Receiver(bits, 0, length)
    receiver.trace = []
    receiver.run(record=False, stop_at_lock=True)
    failing = 130 * 20
    threshold = 8 * (failing // 8) + RESTART_GROUP_BITS
    later = [group for group in receiver.trace if group > failing]
    assert later[0] >= threshold and later[0] % 130 == 1
    assert later[0] - threshold < 130


def test_loss_window_starts_after_the_lock_header(pattern):
    bits, length = build_stream(pattern, 300, 0, [16])
    lock = first_lock(bits, length).lock_position // 130
    # Eight invalid headers 57 to 64 after the lock share the first window.
    for block in range(lock + 57, lock + 65):
        flip_bit(bits, 130 * block)
    receiver = Receiver(bits, 0, length)
    receiver.run(record=True)
    assert (130 * (lock + 64) + 1, HUNT) in receiver.events
    emitted = [block.position // 130 for block in receiver.blocks]
    assert emitted[:64] == list(range(lock, lock + 64))


# ----------------------------------------------------------------------------
# SKP signature scan in HUNT
# ----------------------------------------------------------------------------
def plant(bits, position):
    for index in range(34):
        if read_bits(bits, position + index, 1) != (SKP_SIGNATURE >> index) & 1:
            flip_bit(bits, position + index)


def test_find_signature_is_exact():
    bits = bytearray(64)
    plant(bits, 77)
    assert find_signature(bits, 0, 512) == 77
    assert find_signature(bits, 78, 512) is None
    assert find_signature(bits, 0, 77 + 33) is None
    for position in range(77, 77 + 34):
        damaged = bytearray(bits)
        flip_bit(damaged, position)
        assert find_signature(damaged, 0, 512) is None, position


def test_hunt_jumps_to_skp_when_lengths_vary(pattern):
    # SKP sets of 8, 12, 20 and 24 symbols after every third block move the
    # boundary too often for eight headers in a row at one offset.
    bits, length = build_stream(pattern, 400, 3, [8, 20, 12, 24])
    first_skp = 3 * 130
    receiver = Receiver(bits, 57, length)
    receiver.run(record=True)
    header, from_skp, cycle = receiver.verify_starts[0]
    assert (header, from_skp) == (first_skp, True)
    # The hit vector is registered, so the jump comes 7 cycles after the header's
    # second bit.
    assert cycle == (header + 1 - 57) // 8 + 7
    assert receiver.state == LOCKED and len(receiver.events) == 2
    reference, _ = track(bits, 0, length)
    boundaries = {block.position for block in reference}
    assert receiver.lock_position in boundaries
    assert receiver.lock_position < header + 40 * 130
    assert all(block.header_ok for block in receiver.blocks)


def win_cycle(pattern):
    bits, length = build_stream(pattern, 200, 0, [16])
    receiver = first_lock(bits, length)
    header, from_skp, cycle = receiver.verify_starts[0]
    assert not from_skp
    return bits, length, header, cycle


@pytest.mark.parametrize("delta", [-1, 0, 1])
def test_skp_hit_and_win_in_one_cycle(pattern, delta):
    # A hit at header q is decided in cycle (q + 1) // 8 + 7 and is taken when that
    # is not later than the win's cycle.
    bits, length, header, cycle = win_cycle(pattern)
    hit = 8 * (cycle + delta - 7) + 3
    plant(bits, hit)
    receiver = first_lock(bits, length)
    if delta <= 0:
        assert receiver.verify_starts[0] == (hit, True, cycle + delta)
    else:
        assert receiver.verify_starts[0] == (header, False, cycle)


def test_skp_scan_resumes_after_a_return(pattern):
    bits, length = build_stream(pattern, 200, 0, [16])
    flip_bit(bits, 130 * 12)
    flip_bit(bits, 130 * 20)
    edge = 8 * (130 * 20 // 8) + 15
    early = bytearray(bits)
    plant(early, edge - 1)
    plant(bits, edge)
    assert first_lock(bits, length).verify_starts[1][:2] == (edge, True)
    assert all(start[0] != edge - 1 for start in first_lock(early, length).verify_starts)
