# ============================================================================
# receiver.py : block lock and block parse of one lane
# ============================================================================

from .bitstream import read_bits
from .constants import (
    BLOCK_BITS, HDR_OS, HUNT_CANDIDATES, HUNT_INVALID_REJECT, HUNT_VALID_NEEDED,
    LOCKED_INVALID_DROP, LOCKED_WINDOW, SYM_SKP, TAG_BLOCK_START, TAG_HDR_ERR,
    TAG_OS, TAG_SKP, VERIFY_VALID_NEEDED, WORD_SKP,
)

HUNT = "HUNT"
VERIFY = "VERIFY"
LOCKED = "LOCKED"

PARSE_SPAN = 2 + 24 * 8
KIND_DATA = 0
KIND_OS = 1
KIND_SKP = 2


def header_valid(header):
    return header == 0b01 or header == 0b10


def within_one_bit(value, reference):
    return (value ^ reference).bit_count() <= 1


def classify(raw):
    """Kind and length in bits of the block whose header is bit 0 of raw."""
    header = raw & 3
    first_word = (raw >> 2) & 0xFFFFFFFF
    distance = ((header ^ HDR_OS).bit_count()
                + (first_word ^ WORD_SKP).bit_count())
    if distance <= 1:
        end = 20
        for position in (4, 8, 12, 16):
            symbol = (raw >> (2 + 8 * position)) & 0xFF
            if not within_one_bit(symbol, SYM_SKP):
                end = position
                break
        return KIND_SKP, 2 + 8 * (end + 4)
    if header == HDR_OS:
        return KIND_OS, BLOCK_BITS
    return KIND_DATA, BLOCK_BITS


def block_words(raw, kind, length):
    """Tagged 36-bit words of a parsed block, symbol 0 in bits 7:0."""
    header = raw & 3
    tags = 0
    if kind != KIND_DATA:
        tags |= TAG_OS
    if kind == KIND_SKP:
        tags |= TAG_SKP
    if not header_valid(header):
        tags |= TAG_HDR_ERR
    count = (length - 2) // 32
    words = []
    for index in range(count):
        word = ((raw >> (2 + 32 * index)) & 0xFFFFFFFF) | tags
        if index == 0:
            word |= TAG_BLOCK_START
        words.append(word)
    return words


class ParsedBlock:
    __slots__ = ("position", "kind", "length", "header_ok", "words")

    def __init__(self, position, kind, length, header_ok, words):
        self.position = position
        self.kind = kind
        self.length = length
        self.header_ok = header_ok
        self.words = words


def parse_at(bits, position):
    raw = read_bits(bits, position, PARSE_SPAN)
    kind, length = classify(raw)
    raw &= (1 << length) - 1
    return ParsedBlock(position, kind, length, header_valid(raw & 3),
                       block_words(raw, kind, length))


class Receiver:
    """Cycle-free model of the lane receiver on a received bit buffer.

    Positions are bit indices into the buffer. A header is taken as seen
    when its second bit has arrived, which is the time unit of lock events.
    """

    def __init__(self, bits, start, limit):
        self.bits = bits
        self.limit = limit
        self.state = HUNT
        self.frame = start
        self.base = 0
        self.events = []
        self.blocks = []
        self.lock_position = None

    # ------------------------------------------------------------------------
    # HUNT
    # ------------------------------------------------------------------------
    def _hunt(self):
        valid = [0] * HUNT_CANDIDATES
        invalid = [0] * HUNT_CANDIDATES
        rejected = [False] * HUNT_CANDIDATES
        bits = self.bits
        while True:
            frame = self.frame
            if frame + BLOCK_BITS + 1 > self.limit:
                return None
            winner = None
            for index in range(HUNT_CANDIDATES):
                if rejected[index]:
                    continue
                offset = (self.base + index) % BLOCK_BITS
                header = read_bits(bits, frame + offset, 2)
                if header_valid(header):
                    valid[index] += 1
                    if valid[index] >= HUNT_VALID_NEEDED and winner is None:
                        winner = index
                else:
                    invalid[index] += 1
                    if invalid[index] >= HUNT_INVALID_REJECT:
                        rejected[index] = True
            self.frame = frame + BLOCK_BITS
            if winner is not None:
                offset = (self.base + winner) % BLOCK_BITS
                return frame + offset
            if all(rejected):
                self.base = (self.base + HUNT_CANDIDATES) % BLOCK_BITS
                valid = [0] * HUNT_CANDIDATES
                invalid = [0] * HUNT_CANDIDATES
                rejected = [False] * HUNT_CANDIDATES

    # ------------------------------------------------------------------------
    # VERIFY
    # ------------------------------------------------------------------------
    def _verify(self, position):
        # The block whose header ended the hunt is parsed but not counted again.
        block = parse_at(self.bits, position)
        position += block.length
        valid_count = 0
        previous_invalid = False
        while True:
            if position + 2 > self.limit:
                return None
            # The SKP rule also applies to an invalid header here, as in LOCKED.
            block = parse_at(self.bits, position)
            if block.header_ok:
                valid_count += 1
                previous_invalid = False
                if valid_count >= VERIFY_VALID_NEEDED:
                    return position
            else:
                if previous_invalid:
                    # Restart the hunt on the offset after the verified one.
                    self.frame = position
                    self.base = 1
                    return -1
                previous_invalid = True
            position += block.length

    # ------------------------------------------------------------------------
    # LOCKED
    # ------------------------------------------------------------------------
    def _locked(self, position, record):
        window_count = 0
        invalid_count = 0
        while position + 2 <= self.limit:
            block = parse_at(self.bits, position)
            if not block.header_ok:
                invalid_count += 1
                if invalid_count >= LOCKED_INVALID_DROP:
                    self.frame = position
                    self.base = 0
                    self.events.append((position + 1, HUNT))
                    return position
            if record:
                self.blocks.append(block)
            window_count += 1
            if window_count == LOCKED_WINDOW:
                window_count = 0
                invalid_count = 0
            position += block.length
        return None

    def run(self, record=True, stop_at_lock=False):
        """Run to the end of the buffer; returns the list of (bit, state) events."""
        while True:
            if self.state == HUNT:
                position = self._hunt()
                if position is None:
                    return self.events
                self.state = VERIFY
                self.events.append((position + 1, VERIFY))
            if self.state == VERIFY:
                result = self._verify(position)
                if result is None:
                    return self.events
                if result < 0:
                    self.state = HUNT
                    self.events.append((self.frame + 1, HUNT))
                    continue
                self.state = LOCKED
                self.lock_position = result
                self.events.append((result + 1, LOCKED))
                if stop_at_lock:
                    return self.events
                position = result
            if self.state == LOCKED:
                position = self._locked(position, record)
                if position is None:
                    return self.events
                self.state = HUNT


def track(bits, start, limit):
    """Parse from a known block boundary as a locked receiver would.

    Returns the parsed blocks and the bit of the first header at which lock
    would drop (None when it holds). Blocks that do not fit before limit are
    returned with only their complete words.
    """
    blocks = []
    window_count = 0
    invalid_count = 0
    drop = None
    position = start
    while position + 2 <= limit:
        block = parse_at(bits, position)
        if not block.header_ok:
            invalid_count += 1
            if invalid_count >= LOCKED_INVALID_DROP and drop is None:
                drop = position
        if position + block.length > limit:
            complete = (limit - position - 2) // 32
            block.words = block.words[:max(complete, 0)]
            if block.words:
                blocks.append(block)
            break
        blocks.append(block)
        window_count += 1
        if window_count == LOCKED_WINDOW:
            window_count = 0
            invalid_count = 0
        position += block.length
    return blocks, drop
