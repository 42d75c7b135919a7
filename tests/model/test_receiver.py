# ============================================================================
# test_receiver.py : block parse, SKP tagging and block lock
# ============================================================================

import random

import pytest

from manresa_model.bitstream import BitWriter, flip_bit, read_bits
from manresa_model.constants import TAG_BLOCK_START, TAG_HDR_ERR, TAG_OS, TAG_SKP
from manresa_model.patterns import build_patterns
from manresa_model.receiver import (
    KIND_DATA, KIND_OS, KIND_SKP, LOCKED, Receiver, parse_at, track,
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
