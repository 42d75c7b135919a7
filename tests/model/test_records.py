# ============================================================================
# test_records.py : record packing, CRC-32 and the payload cap
# ============================================================================

import random
import zlib

import pytest

from manresa_model import records
from manresa_model.constants import TAG_BLOCK_START, TAG_HDR_ERR, TAG_OS, TAG_SKP


def test_crc_matches_zlib():
    rng = random.Random(7)
    assert records.crc32(b"123456789") == 0xCBF43926
    for size in (0, 1, 3, 4, 17, 1000):
        data = bytes(rng.getrandbits(8) for _ in range(size))
        assert records.crc32(data) == zlib.crc32(data)


def outputs(count, rng):
    result = []
    for index in range(count):
        words = [rng.getrandbits(32) | (TAG_BLOCK_START if lane % 3 == 0 else 0)
                 | (TAG_OS if lane == 5 else 0) for lane in range(16)]
        result.append(records.OutputWord(words, mismatch=rng.getrandbits(16),
                                         trigger=index == 2))
    return result


def test_aligned_record_layout():
    rng = random.Random(1)
    words = records.aligned_record(outputs(5, rng), trigger_number=9, trigger_source=2,
                                   trigger_index=2, timestamp=0x1_0000_0005, in_sync=0xFFFF,
                                   enabled=0xFFFF, pre_trigger=2, post_trigger=2)
    assert len(words) == records.HEADER_WORDS + 5 * records.ALIGNED_WORDS_PER_OUTPUT + 1
    assert words[0] == 0x01024D52
    assert words[2] == 2
    assert words[4:6] == [5, 1]
    assert words[7] == 90
    assert words[10:28] == [28] + [0] * 17
    data = records.pack(words)
    assert words[-1] == zlib.crc32(data[:-4])

    parsed = records.parse_record(data)
    assert parsed["type"] == records.TYPE_ALIGNED
    assert parsed["trigger_number"] == 9
    assert not parsed["truncated"]
    payload = parsed["payload"]
    assert payload[16] & 0xFFFF == 0b1001001001001001
    assert payload[16] >> 16 == 1 << 5
    assert payload[2 * 18 + 17] >> 16 == 0b11
    assert payload[17] >> 16 == 0b10


def test_payload_cap_and_slot():
    rng = random.Random(2)
    words = records.aligned_record(outputs(1801, rng), 1, 1, 900, 0, 0, 0xFFFF, 900, 900)
    parsed = records.parse_record(records.pack(words))
    assert parsed["truncated"]
    assert parsed["payload_words"] == 1800 * records.ALIGNED_WORDS_PER_OUTPUT
    assert len(words) == 32429
    assert records.slots_needed(words) == 1

    exact = records.aligned_record(outputs(1800, rng), 1, 1, 0, 0, 0, 0, 0, 1799)
    assert not records.parse_record(records.pack(exact))["truncated"]


def test_raw_record_takes_two_slots():
    entries = [records.RawEntry([TAG_SKP | TAG_HDR_ERR | lane for lane in range(16)],
                                pop=0xA5A5, flags=1) for _ in range(2048)]
    words = records.raw_record(entries, 3, 1, 10, 0, 0, 0xFFFF, 1024, 1023)
    assert len(words) == records.HEADER_WORDS + 2048 * records.RAW_WORDS_PER_ENTRY + 1 == 40989
    assert records.slots_needed(words) == 2
    payload = records.parse_record(records.pack(words))["payload"]
    assert payload[17] == 0xFFFFFFFF
    assert payload[18] == 0x0001A5A5
    assert payload[19] == 0
    with pytest.raises(ValueError):
        records.raw_record(entries + entries[:1], 3, 1, 10, 0, 0, 0, 0, 0)


def test_parse_rejects_corruption():
    rng = random.Random(3)
    data = bytearray(records.pack(records.aligned_record(outputs(3, rng), 1, 1, 0, 0, 0, 0, 0, 2)))
    data[60] ^= 0x10
    with pytest.raises(ValueError, match="CRC"):
        records.parse_record(bytes(data))
    with pytest.raises(ValueError):
        records.parse_record(bytes(data[:-8]))


def test_raw_slot_threshold():
    def raw(count):
        entries = [records.RawEntry([0] * 16, pop=0) for _ in range(count)]
        return records.raw_record(entries, 1, 1, 0, 0, 0, 0xFFFF, 0, count - 1)

    assert len(raw(1636)) == 29 + 20 * 1636 == 32749
    assert records.slots_needed(raw(1636)) == 1
    assert records.slots_needed(raw(1637)) == 2


def test_stamp_table_in_the_header():
    stamps = [0] * 16
    stamps[3] = 0x1FFFF | 5 << 16
    words = records.aligned_record(outputs(3, random.Random(4)), 1, 6, 1, 0, 0xFFFF, 0xFFFF,
                                   1, 1, table_count=0x12345, stamps=stamps)
    assert words[10] == 28
    assert words[11] == 0x12345
    assert words[15] == stamps[3] & 0xFFFFFFFF
    parsed = records.parse_record(records.pack(words))
    assert parsed["version"] == 2
    assert parsed["table_count"] == 0x12345
    assert parsed["stamps"] == stamps
    assert len(parsed["payload"]) == 3 * records.ALIGNED_WORDS_PER_OUTPUT
    with pytest.raises(ValueError):
        records.aligned_record(outputs(1, random.Random(4)), 1, 1, 0, 0, 0, 0, 0, 0,
                               stamps=[0] * 15)


def test_a_version_1_record_is_refused():
    words = records.aligned_record(outputs(2, random.Random(5)), 1, 1, 0, 0, 0, 0, 0, 1)
    # A version 1 record had twelve header words, with words 10 and 11 zero
    old = words[:10] + [0, 0] + words[28:-1]
    old[0] = old[0] & ~0xFF0000 | 1 << 16
    old.append(records.crc32(records.pack(old)))
    with pytest.raises(ValueError, match="format version 1"):
        records.parse_record(records.pack(old))
    wrong = list(words)
    wrong[10] = 12
    wrong[-1] = records.crc32(records.pack(wrong[:-1]))
    with pytest.raises(ValueError, match="header length"):
        records.parse_record(records.pack(wrong))
