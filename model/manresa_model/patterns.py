# ============================================================================
# patterns.py : per-lane expected patterns and their uniqueness rule
# ============================================================================

from .constants import (
    ALIGN_UNIQUE_BITS, DATA_MASK, HDR_DATA, HDR_OS, PATTERN_MAX, PATTERN_MIN, TAG_BLOCK_START,
    TAG_OS, WORD_SKP, WORDS_PER_BLOCK,
)

DATA_START_MIN_DISTANCE = 2
OS_START_MIN_DISTANCE = 8


class Pattern:
    """L words of one lane with an OS flag per 4-word block."""

    def __init__(self, words, os_flags):
        self.words = list(words)
        self.os_flags = list(os_flags)

    @property
    def length(self):
        return len(self.words)

    @property
    def alignment_block(self):
        return self.words[:WORDS_PER_BLOCK]

    def word36(self, address):
        word = self.words[address]
        if address % WORDS_PER_BLOCK == 0:
            word |= TAG_BLOCK_START
        if self.os_flags[address // WORDS_PER_BLOCK]:
            word |= TAG_OS
        return word

    def block_value(self, block):
        """Sync header and 16 symbols of one block as a 130-bit integer."""
        header = HDR_OS if self.os_flags[block] else HDR_DATA
        value = header
        for index in range(WORDS_PER_BLOCK):
            value |= self.words[block * WORDS_PER_BLOCK + index] << (2 + 32 * index)
        return value

    def to_json(self):
        return {"words": ["%08x" % word for word in self.words],
                "os_blocks": [index for index, flag in enumerate(self.os_flags) if flag]}

    @classmethod
    def from_json(cls, data):
        words = [int(word, 16) for word in data["words"]]
        os_flags = [False] * (len(words) // WORDS_PER_BLOCK)
        for index in data["os_blocks"]:
            os_flags[index] = True
        return cls(words, os_flags)


def check_length(length):
    if not PATTERN_MIN <= length <= PATTERN_MAX or length % WORDS_PER_BLOCK:
        raise ValueError("pattern length %d is not a multiple of 4 in %d..%d"
                         % (length, PATTERN_MIN, PATTERN_MAX))


def window_distance(words, start, reference):
    length = len(words)
    return sum((words[(start + index) % length] ^ reference[index]).bit_count()
               for index in range(WORDS_PER_BLOCK))


def uniqueness_violations(pattern):
    """Start addresses of windows within 48 data bits of the alignment block."""
    reference = pattern.alignment_block
    return [start for start in range(1, pattern.length)
            if window_distance(pattern.words, start, reference) <= ALIGN_UNIQUE_BITS]


def block_start_violations(pattern):
    """Blocks whose first word a single error could make SKP-like."""
    bad = []
    for block, is_os in enumerate(pattern.os_flags):
        distance = (pattern.words[block * WORDS_PER_BLOCK] ^ WORD_SKP).bit_count()
        limit = OS_START_MIN_DISTANCE if is_os else DATA_START_MIN_DISTANCE
        if distance < limit:
            bad.append(block)
    return bad


def check_pattern(pattern):
    check_length(pattern.length)
    if pattern.os_flags[0]:
        raise ValueError("the alignment block must be a data block")
    if block_start_violations(pattern):
        raise ValueError("block starts too close to an SKP word")
    if uniqueness_violations(pattern):
        raise ValueError("alignment block is not unique in the pattern")


def build_patterns(rng, length, lanes, mode="shared", os_blocks=0):
    """Patterns for every lane.

    In shared mode all lanes carry one body and differ in their alignment
    block, so the host loads the body once by broadcast.
    """
    check_length(length)
    blocks = length // WORDS_PER_BLOCK
    if os_blocks > blocks // 4:
        raise ValueError("too many ordered-set blocks for the pattern length")

    os_flags = [False] * blocks
    for block in rng.sample(range(1, blocks), os_blocks):
        os_flags[block] = True

    def fresh_word(address):
        limit = (OS_START_MIN_DISTANCE if os_flags[address // WORDS_PER_BLOCK]
                 else DATA_START_MIN_DISTANCE)
        while True:
            word = rng.getrandbits(32)
            if address % WORDS_PER_BLOCK or (word ^ WORD_SKP).bit_count() >= limit:
                return word

    if mode == "shared":
        body = [fresh_word(address) for address in range(length)]
        words_per_lane = []
        for _ in range(lanes):
            words = list(body)
            words[:WORDS_PER_BLOCK] = [fresh_word(address)
                                       for address in range(WORDS_PER_BLOCK)]
            words_per_lane.append(words)
    elif mode == "lane":
        words_per_lane = [[fresh_word(address) for address in range(length)]
                          for _ in range(lanes)]
    else:
        raise ValueError("unknown pattern mode %r" % mode)

    # Redraw body words until every lane's alignment block is unique.
    for _ in range(10000):
        changed = False
        for lane in range(lanes):
            pattern = Pattern(words_per_lane[lane], os_flags)
            for start in uniqueness_violations(pattern):
                address = [(start + index) % length for index in range(WORDS_PER_BLOCK)
                           if (start + index) % length >= WORDS_PER_BLOCK][-1]
                word = fresh_word(address)
                targets = range(lanes) if mode == "shared" else (lane,)
                for target in targets:
                    words_per_lane[target][address] = word & DATA_MASK
                changed = True
                break
        if not changed:
            break
    else:
        raise RuntimeError("could not make the alignment blocks unique")

    patterns = [Pattern(words, os_flags) for words in words_per_lane]
    for pattern in patterns:
        check_pattern(pattern)
    return patterns
