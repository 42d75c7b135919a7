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

# Cycle arithmetic of the receiver pipeline. A cycle is 8 stream bits, counted
# from the bit at which the receiver starts. A candidate win at group P is
# decided in cycle P // 8 + 4 and an SKP hit at header q in cycle
# (q + 1) // 8 + 7, one cycle after its compare because the hit vector is
# registered. After a return to HUNT at header h the first group lies at least
# 64 bits past the start of h's byte and the first SKP header 15 bits past.
HUNT_GROUP_BITS = HUNT_CANDIDATES + 1
WIN_DECISION_CYCLES = 4
SKP_DECISION_CYCLES = 7
RESTART_GROUP_BITS = 64
RESTART_SCAN_BITS = 15

SIGNATURE_BITS = 34
SKP_SIGNATURE = (WORD_SKP << 2) | HDR_OS
SCAN_CHUNK = 4096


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


def find_signature(bits, first, limit):
    """First position q >= first whose bits q .. q+33, all below limit, hold an
    OS header and an exact AAAAAAAA word."""
    position = first
    while position + SIGNATURE_BITS <= limit:
        count = min(SCAN_CHUNK, limit - SIGNATURE_BITS + 1 - position)
        value = read_bits(bits, position, count + SIGNATURE_BITS - 1)
        inverse = ~value
        match = (1 << count) - 1
        for index in range(SIGNATURE_BITS):
            match &= (value if SKP_SIGNATURE >> index & 1 else inverse) >> index
            if not match:
                break
        if match:
            return position + (match & -match).bit_length() - 1
        position += count
    return None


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

    Positions are bit indices into the buffer, and start is the first bit after
    reset. The frame runs freely from start. Lock events carry the header's
    second bit. Use lock_cycle() for the cycle in which locked changes.
    verify_starts holds (header, found by the SKP scan, decision cycle) for
    every VERIFY. Set trace to a list to collect every hunt group evaluated.
    """

    def __init__(self, bits, start, limit):
        self.bits = bits
        self.start = start
        self.limit = limit
        self.state = HUNT
        self.group = start
        self.scan_from = start
        self.chosen = 0
        self.events = []
        self.verify_starts = []
        self.blocks = []
        self.lock_position = None
        self.trace = None

    def cycle(self, position):
        return (position - self.start) >> 3

    def lock_cycle(self, header):
        """Cycle, counted from the start bit, in which locked follows header."""
        return self.cycle(header) + 8

    # ------------------------------------------------------------------------
    # HUNT
    # ------------------------------------------------------------------------
    def _hunt(self):
        """Header at which VERIFY starts, whether the SKP scan found it, and the
        cycle of the decision."""
        bits = self.bits
        hit = find_signature(bits, self.scan_from, self.limit)
        hit_cycle = None if hit is None else self.cycle(hit + 1) + SKP_DECISION_CYCLES
        valid = [0] * HUNT_CANDIDATES
        invalid = [0] * HUNT_CANDIDATES
        rejected = [False] * HUNT_CANDIDATES
        group = self.group
        while group + HUNT_GROUP_BITS <= self.limit:
            # A hit decided in the cycle of a win, or before it, is taken. Its header
            # is always the earlier one.
            if hit is not None and hit_cycle <= self.cycle(group) + WIN_DECISION_CYCLES:
                break
            pairs = read_bits(bits, group, HUNT_GROUP_BITS)
            if self.trace is not None:
                self.trace.append(group)
            winner = None
            for index in range(HUNT_CANDIDATES):
                if rejected[index]:
                    continue
                if header_valid((pairs >> index) & 3):
                    valid[index] += 1
                    if valid[index] >= HUNT_VALID_NEEDED and winner is None:
                        winner = index
                else:
                    invalid[index] += 1
                    if invalid[index] >= HUNT_INVALID_REJECT:
                        rejected[index] = True
            if winner is not None:
                header = group + winner
                self.chosen = (header - self.start) % BLOCK_BITS
                return header, False, self.cycle(group) + WIN_DECISION_CYCLES
            if all(rejected):
                group += HUNT_CANDIDATES
                valid = [0] * HUNT_CANDIDATES
                invalid = [0] * HUNT_CANDIDATES
                rejected = [False] * HUNT_CANDIDATES
            else:
                group += BLOCK_BITS
        if hit is None:
            return None, False, None
        self.chosen = (hit - self.start) % BLOCK_BITS
        return hit, True, hit_cycle

    def _restart(self, header):
        """Return to HUNT after the failing header, on the offset after the chosen one."""
        byte = self.start + 8 * self.cycle(header)
        threshold = byte + RESTART_GROUP_BITS
        base = (self.chosen + 1) % BLOCK_BITS
        self.group = threshold + (self.start + base - threshold) % BLOCK_BITS
        self.scan_from = byte + RESTART_SCAN_BITS
        self.state = HUNT
        self.events.append((header + 1, HUNT))

    # ------------------------------------------------------------------------
    # VERIFY
    # ------------------------------------------------------------------------
    def _verify(self, position, from_skp):
        """Header of the lock, -1 after a failure, or None at the end of the buffer."""
        valid_count = 0
        if from_skp:
            # The SKP header is counted, and the set is parsed with its length.
            position += parse_at(self.bits, position).length
            valid_count = 1
        strike = False
        while True:
            if position + 2 > self.limit:
                return None
            # The SKP rule also applies to an invalid header here, as in LOCKED.
            block = parse_at(self.bits, position)
            if block.header_ok:
                valid_count += 1
                if valid_count >= VERIFY_VALID_NEEDED:
                    return position
            elif strike:
                self._restart(position)
                return -1
            else:
                strike = True
            position += block.length

    # ------------------------------------------------------------------------
    # LOCKED
    # ------------------------------------------------------------------------
    def _locked(self, position, record):
        """Runs from the lock block; returns False at the end of the buffer."""
        block = parse_at(self.bits, position)
        if record:
            self.blocks.append(block)
        position += block.length
        # The first loss window starts with the header after the lock header.
        window_count = 0
        invalid_count = 0
        while position + 2 <= self.limit:
            block = parse_at(self.bits, position)
            if not block.header_ok:
                invalid_count += 1
                if invalid_count >= LOCKED_INVALID_DROP:
                    self._restart(position)
                    return True
            if record:
                self.blocks.append(block)
            window_count += 1
            if window_count == LOCKED_WINDOW:
                window_count = 0
                invalid_count = 0
            position += block.length
        return False

    def run(self, record=True, stop_at_lock=False):
        """Run to the end of the buffer; returns the list of (bit, state) events."""
        while True:
            position, from_skp, decided = self._hunt()
            if position is None:
                return self.events
            self.state = VERIFY
            self.verify_starts.append((position, from_skp, decided))
            self.events.append((position + 1, VERIFY))
            result = self._verify(position, from_skp)
            if result is None:
                return self.events
            if result < 0:
                continue
            self.state = LOCKED
            self.lock_position = result
            self.events.append((result + 1, LOCKED))
            if stop_at_lock:
                return self.events
            if not self._locked(result, record):
                return self.events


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
