# ============================================================================
# records.py : trace record packing and CRC-32
# ============================================================================

import struct

from .constants import NUM_LANES, TAG_BLOCK_START, TAG_OS, TAG_SKP, TAG_HDR_ERR

MAGIC = 0x4D52
FORMAT_VERSION = 2
TYPE_ALIGNED = 1
TYPE_RAW = 2

SOURCE_EXTERNAL = 1
SOURCE_REGISTER = 2
SOURCE_MISMATCH = 3
SOURCE_OUT_OF_SYNC = 4
SOURCE_ORDERED_SET = 5
SOURCE_SKP_LENGTH = 6

HEADER_WORDS = 28
STAMP_TABLE_WORD = 12
TRAILER_WORDS = 1
ALIGNED_WORDS_PER_OUTPUT = 18
RAW_WORDS_PER_ENTRY = 20
ALIGNED_PAYLOAD_CAP = 1800
RAW_ENTRY_CAP = 2048
SLOT_WORDS = 32768
FLAG_TRUNCATED = 1 << 8
FLAG_CLOSED = 1 << 9
CYCLE_TRIGGER = 1 << 0
CYCLE_VALID = 1 << 1

# ----------------------------------------------------------------------------
# CRC-32 (IEEE 802.3, reflected 04C11DB7)
# ----------------------------------------------------------------------------
CRC_POLY_REFLECTED = 0xEDB88320


def _crc_table():
    table = []
    for byte in range(256):
        crc = byte
        for _ in range(8):
            crc = (crc >> 1) ^ CRC_POLY_REFLECTED if crc & 1 else crc >> 1
        table.append(crc)
    return table


CRC_TABLE = _crc_table()


def crc32(data, crc=0):
    crc ^= 0xFFFFFFFF
    table = CRC_TABLE
    for byte in data:
        crc = table[(crc ^ byte) & 0xFF] ^ (crc >> 8)
    return crc ^ 0xFFFFFFFF


# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------
class OutputWord:
    """One aligned output word as the trace sees it."""

    __slots__ = ("lane_words", "mismatch", "trigger", "valid")

    def __init__(self, lane_words, mismatch=0, trigger=False, valid=True):
        self.lane_words = list(lane_words)
        self.mismatch = mismatch
        self.trigger = trigger
        self.valid = valid


class RawEntry:
    __slots__ = ("lane_words", "pop", "flags")

    def __init__(self, lane_words, pop, flags=0):
        self.lane_words = list(lane_words)
        self.pop = pop
        self.flags = flags


def _tag_mask(words, tag):
    mask = 0
    for lane, word in enumerate(words):
        if word & tag:
            mask |= 1 << lane
    return mask


def header_words(record_type, trigger_number, trigger_source, truncated,
                 trigger_index, timestamp, in_sync, enabled, payload_words,
                 pre_trigger, post_trigger, closed=False, table_count=0, stamps=None):
    if stamps is None:
        stamps = [0] * NUM_LANES
    if len(stamps) != NUM_LANES:
        raise ValueError("the SKP stamp table has 16 words")
    return [
        MAGIC | FORMAT_VERSION << 16 | record_type << 24,
        trigger_number & 0xFFFFFFFF,
        ((trigger_source & 0xFF) | (FLAG_TRUNCATED if truncated else 0)
         | (FLAG_CLOSED if closed else 0)),
        trigger_index & 0xFFFFFFFF,
        timestamp & 0xFFFFFFFF,
        (timestamp >> 32) & 0xFFFFFFFF,
        (in_sync & 0xFFFF) | (enabled & 0xFFFF) << 16,
        payload_words,
        pre_trigger,
        post_trigger,
        HEADER_WORDS,
        table_count & 0xFFFFFFFF,
    ] + [stamp & 0xFFFFFFFF for stamp in stamps]


def aligned_payload(outputs):
    words = []
    for output in outputs:
        if len(output.lane_words) != NUM_LANES:
            raise ValueError("an output word needs 16 lane words")
        words.extend(word & 0xFFFFFFFF for word in output.lane_words)
        words.append(_tag_mask(output.lane_words, TAG_BLOCK_START)
                     | _tag_mask(output.lane_words, TAG_OS) << 16)
        cycle = (CYCLE_TRIGGER if output.trigger else 0) | (CYCLE_VALID if output.valid else 0)
        words.append((output.mismatch & 0xFFFF) | cycle << 16)
    return words


def raw_payload(entries):
    words = []
    for entry in entries:
        words.extend(word & 0xFFFFFFFF for word in entry.lane_words)
        words.append(_tag_mask(entry.lane_words, TAG_BLOCK_START)
                     | _tag_mask(entry.lane_words, TAG_OS) << 16)
        words.append(_tag_mask(entry.lane_words, TAG_SKP)
                     | _tag_mask(entry.lane_words, TAG_HDR_ERR) << 16)
        words.append((entry.pop & 0xFFFF) | (entry.flags & 0xFFFF) << 16)
        words.append(0)
    return words


def pack(words):
    return struct.pack("<%dI" % len(words), *words)


def aligned_record(outputs, trigger_number, trigger_source, trigger_index,
                   timestamp, in_sync, enabled, pre_trigger, post_trigger, truncated=None,
                   closed=False, table_count=0, stamps=None):
    """Words of an aligned record, payload capped at 1,800 output words.

    truncated defaults to the payload cap being reached; a window carries the
    flag when its post-trigger length was cut. closed marks a window that ran
    out of output words before its end, whose outputs stop where the words did.
    table_count and stamps fill header words 11 to 27.
    """
    if truncated is None:
        truncated = len(outputs) > ALIGNED_PAYLOAD_CAP
    outputs = outputs[:ALIGNED_PAYLOAD_CAP]
    payload = aligned_payload(outputs)
    header = header_words(TYPE_ALIGNED, trigger_number, trigger_source, truncated,
                          trigger_index, timestamp, in_sync, enabled, len(payload),
                          pre_trigger, post_trigger, closed, table_count, stamps)
    body = header + payload
    return body + [crc32(pack(body))]


def raw_record(entries, trigger_number, trigger_source, trigger_index,
               timestamp, in_sync, enabled, pre_trigger, post_trigger, truncated=False,
               table_count=0, stamps=None):
    if len(entries) > RAW_ENTRY_CAP:
        raise ValueError("a raw window holds at most 2,048 entries")
    payload = raw_payload(entries)
    header = header_words(TYPE_RAW, trigger_number, trigger_source, truncated,
                          trigger_index, timestamp, in_sync, enabled, len(payload),
                          pre_trigger, post_trigger, False, table_count, stamps)
    body = header + payload
    return body + [crc32(pack(body))]


def slots_needed(record_words):
    return -(-len(record_words) // SLOT_WORDS)


def parse_record(data):
    """Header fields and payload of a record; raises on a bad CRC or framing."""
    if len(data) % 4 or len(data) < 4 * (HEADER_WORDS + TRAILER_WORDS):
        raise ValueError("record is not a whole number of words")
    words = list(struct.unpack("<%dI" % (len(data) // 4), data))
    if words[0] & 0xFFFF != MAGIC:
        raise ValueError("bad record magic")
    # The payload starts where word 10 says, so a record of another version is
    # refused rather than read with its header taken as payload.
    version = (words[0] >> 16) & 0xFF
    if version != FORMAT_VERSION:
        raise ValueError("format version %d, this reader takes %d" % (version, FORMAT_VERSION))
    if words[10] != HEADER_WORDS:
        raise ValueError("header length word %08x, expected %d" % (words[10], HEADER_WORDS))
    payload_words = words[7]
    if len(words) != HEADER_WORDS + payload_words + TRAILER_WORDS:
        raise ValueError("payload length does not match the record size")
    if crc32(data[:-4]) != words[-1]:
        raise ValueError("record CRC mismatch")
    return {
        "version": (words[0] >> 16) & 0xFF,
        "type": words[0] >> 24,
        "trigger_number": words[1],
        "trigger_source": words[2] & 0xFF,
        "truncated": bool(words[2] & FLAG_TRUNCATED),
        "closed": bool(words[2] & FLAG_CLOSED),
        "trigger_index": words[3],
        "timestamp": words[4] | words[5] << 32,
        "in_sync": words[6] & 0xFFFF,
        "enabled": words[6] >> 16,
        "payload_words": payload_words,
        "pre_trigger": words[8],
        "post_trigger": words[9],
        "table_count": words[11],
        "stamps": words[STAMP_TABLE_WORD:HEADER_WORDS],
        "payload": words[HEADER_WORDS:-1],
    }
