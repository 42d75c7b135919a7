# ============================================================================
# traffic.py : lane bit streams, retimer SKP lengths and group clocks
# ============================================================================

import math
from bisect import bisect_right

from .bitstream import BitWriter, flip_bit
from .constants import (
    BLOCK_BITS, CLOCK_LOST_NS, FS_PER_NS, SKP_LENGTHS, SKP_NOMINAL, SYM_SKP,
    SYM_SKP_END, UI_NOMINAL_X3_FS, WORDS_PER_BLOCK,
)

DETECT_SURE_NS = CLOCK_LOST_NS + 240
UNDETECTED_SURE_NS = CLOCK_LOST_NS - 260
RETIMER_STEP_BITS = 32
LANE_STEPS = (-8, -4, 0, 4, 8)


def ceil_div(numerator, denominator):
    return -((-numerator) // denominator)


def ui_for_ppm(ppm):
    """Slot period in fs of a pair running ppm fast of 600 MHz."""
    return round(UI_NOMINAL_X3_FS / 3 / (1 + ppm * 1e-6))


def skp_value(symbols):
    """Header and symbols of an SKP ordered set as an integer, LSB first."""
    count = symbols - 4
    value = 0b01
    shift = 2
    for _ in range(count):
        value |= SYM_SKP << shift
        shift += 8
    value |= SYM_SKP_END << shift
    return value


def skp_bits(symbols):
    return 2 + 8 * symbols


# ----------------------------------------------------------------------------
# Group clock
# ----------------------------------------------------------------------------
class Gap:
    __slots__ = ("start_fs", "length_fs", "kind")

    def __init__(self, start_fs, length_fs, kind):
        if kind not in ("drop", "pause"):
            raise ValueError("gap kind must be drop or pause, not %r" % kind)
        self.start_fs = int(start_fs)
        self.length_fs = int(length_fs)
        self.kind = kind

    @property
    def end_fs(self):
        return self.start_fs + self.length_fs

    @property
    def detected(self):
        """True when the clock monitor declares the group lost."""
        length_ns = self.length_fs / FS_PER_NS
        if length_ns >= DETECT_SURE_NS:
            return True
        if length_ns <= UNDETECTED_SURE_NS:
            return False
        raise ValueError("a gap of %.0f ns is too close to the clock-loss time"
                         % length_ns)

    def to_json(self):
        return {"start_fs": self.start_fs, "length_fs": self.length_fs, "kind": self.kind}


class GroupClock:
    """Slot timing of one forwarded clock with its pauses and drops."""

    def __init__(self, ui_fs, ppm, phase_fs, gaps=()):
        self.ui_fs = int(ui_fs)
        self.ppm = ppm
        self.phase_fs = int(phase_fs)
        self.gaps = sorted(gaps, key=lambda gap: gap.start_fs)
        for before, after in zip(self.gaps, self.gaps[1:]):
            if after.start_fs < before.end_fs:
                raise ValueError("gaps of one group overlap")
        self.detected = [gap.detected for gap in self.gaps]

        # Each level applies its shift from its first slot on.
        self.levels = [(0, 0)]
        shift = 0
        for gap in self.gaps:
            if gap.kind != "pause":
                continue
            first = max(0, ceil_div(gap.start_fs - self.phase_fs - shift, self.ui_fs))
            shift += gap.length_fs
            self.levels.append((first, shift))
        self.level_starts = [level[0] for level in self.levels]

    def slot_time(self, slot):
        level = self.levels[bisect_right(self.level_starts, slot) - 1]
        return self.phase_fs + slot * self.ui_fs + level[1]

    def first_slot_at_or_after(self, time_fs):
        for index, (first, shift) in enumerate(self.levels):
            end = self.levels[index + 1][0] if index + 1 < len(self.levels) else None
            slot = max(first, ceil_div(time_fs - self.phase_fs - shift, self.ui_fs))
            if end is None or slot < end:
                return slot
        raise AssertionError("unreachable")

    def last_slot_before(self, time_fs):
        return self.first_slot_at_or_after(time_fs) - 1

    def bit_end_fs(self, bit):
        return self.slot_time(bit >> 1) + self.ui_fs

    def drop_ranges(self):
        """Dropped slot ranges [first, end) with their gaps."""
        ranges = []
        for gap in self.gaps:
            if gap.kind == "drop":
                ranges.append((self.first_slot_at_or_after(gap.start_fs),
                               self.first_slot_at_or_after(gap.end_fs), gap))
        return ranges

    def to_json(self):
        return {"ui_fs": self.ui_fs, "ppm": self.ppm, "phase_fs": self.phase_fs,
                "gaps": [gap.to_json() for gap in self.gaps]}

    @classmethod
    def from_json(cls, data):
        return cls(data["ui_fs"], data["ppm"], data["phase_fs"],
                   [Gap(gap["start_fs"], gap["length_fs"], gap["kind"])
                    for gap in data["gaps"]])


# ----------------------------------------------------------------------------
# Retimer SKP lengths
# ----------------------------------------------------------------------------
def group_skp_lengths(ui_fs, interval, count):
    """SKP lengths of a retimer whose output runs at ui_fs.

    The accumulator holds the bit-time excess over the common content rate in
    units of 1/(3 x UI) bits, so that the 600 MHz reference stays exact.
    """
    threshold = RETIMER_STEP_BITS * 3 * ui_fs
    interval_bits = (interval + 1) * BLOCK_BITS
    accumulator = 0
    lengths = []
    for _ in range(count):
        accumulator += interval_bits * (UI_NOMINAL_X3_FS - 3 * ui_fs)
        length = SKP_NOMINAL
        if accumulator >= threshold:
            length += 4
            accumulator -= threshold
        elif accumulator <= -threshold:
            length -= 4
            accumulator += threshold
        lengths.append(length)
    return lengths


def lane_skp_lengths(group_lengths, rng, debt_limit, change=1.0):
    """Per-lane lengths around the group's, with a bounded running debt.

    At each set the lane departs from its group's length with probability
    change, by a step that keeps the debt within debt_limit symbols.
    """
    if debt_limit <= 0:
        return list(group_lengths)
    lengths = []
    debt = 0
    for base in group_lengths:
        options = [step for step in LANE_STEPS
                   if SKP_LENGTHS[0] <= base + step <= SKP_LENGTHS[-1]
                   and abs(debt + step) <= debt_limit]
        step = rng.choice(options) if rng.random() < change else 0
        debt += step
        lengths.append(base + step)
    return lengths


# ----------------------------------------------------------------------------
# Lane layout
# ----------------------------------------------------------------------------
class LaneLayout:
    """Block structure of one lane's stream.

    The virtual stream starts with pattern block first_block at bit 0 and
    puts an SKP set after every interval pattern blocks. The transmitted
    stream is the virtual one from bit lead on.
    """

    def __init__(self, lane, pattern_blocks, first_block, interval, lead, skp_symbols):
        self.lane = lane
        self.pattern_blocks = pattern_blocks
        self.first_block = first_block
        self.interval = interval
        self.lead = lead
        self.skp_symbols = list(skp_symbols)
        self.skp_prefix = [0]
        for symbols in self.skp_symbols:
            self.skp_prefix.append(self.skp_prefix[-1] + skp_bits(symbols))
        self.skp_starts = [(index + 1) * interval * BLOCK_BITS + self.skp_prefix[index]
                           for index in range(len(self.skp_symbols))]

    def block_start(self, block):
        return block * BLOCK_BITS + self.skp_prefix[block // self.interval]

    def locate(self, virtual):
        """("skp", index, offset) or ("block", pattern block, offset)."""
        index = bisect_right(self.skp_starts, virtual) - 1
        if index >= 0 and virtual < self.skp_starts[index] + skp_bits(self.skp_symbols[index]):
            return "skp", index, virtual - self.skp_starts[index]
        before = self.skp_prefix[index + 1]
        block, offset = divmod(virtual - before, BLOCK_BITS)
        return "block", block, offset

    def next_boundary(self, virtual):
        kind, index, offset = self.locate(virtual)
        if offset == 0:
            return virtual
        if kind == "skp":
            return self.skp_starts[index] + skp_bits(self.skp_symbols[index])
        block = index + 1
        if block % self.interval == 0:
            return self.skp_starts[block // self.interval - 1]
        return self.block_start(block)

    def content_index(self, block, word):
        return WORDS_PER_BLOCK * (self.first_block + block) + word

    def content_at(self, virtual):
        """Content position in words at a virtual bit, fractional."""
        kind, index, offset = self.locate(virtual)
        if kind == "skp":
            return float(self.content_index((index + 1) * self.interval, 0))
        return self.content_index(index, 0) + max(0, offset - 2) / 32.0

    def to_json(self):
        return {"lane": self.lane, "pattern_blocks": self.pattern_blocks,
                "first_block": self.first_block, "interval": self.interval,
                "lead": self.lead, "skp_symbols": self.skp_symbols}

    @classmethod
    def from_json(cls, data):
        return cls(data["lane"], data["pattern_blocks"], data["first_block"],
                   data["interval"], data["lead"], data["skp_symbols"])


# ----------------------------------------------------------------------------
# Stream generation
# ----------------------------------------------------------------------------
def generate_lane(lane, pattern, clock, first_block, lead, interval, nbits,
                  group_lengths, lane_rng, debt_limit, change, forced):
    """Transmitted bits and layout of one lane.

    forced is a list of (time_fs, count, symbols): the first count SKP sets
    sent at or after time_fs get that length, with no later compensation.
    """
    lengths = lane_skp_lengths(group_lengths, lane_rng, debt_limit, change)
    remaining = [[time_fs, count, symbols] for time_fs, count, symbols in forced]
    blocks = pattern.length // WORDS_PER_BLOCK
    block_values = [pattern.block_value(block) for block in range(blocks)]
    skp_values = {symbols: skp_value(symbols) for symbols in SKP_LENGTHS}

    writer = BitWriter()
    total = lead + nbits
    block = 0
    chosen = []
    while writer.length < total:
        writer.put(block_values[(first_block + block) % blocks], BLOCK_BITS)
        block += 1
        if block % interval == 0:
            index = len(chosen)
            symbols = lengths[index]
            start_time = clock.slot_time(max(0, writer.length - lead) >> 1)
            for entry in remaining:
                if entry[1] > 0 and start_time >= entry[0]:
                    symbols = entry[2]
                    entry[1] -= 1
                    break
            chosen.append(symbols)
            writer.put(skp_values[symbols], skp_bits(symbols))
    virtual = writer.getvalue()

    sent = BitWriter()
    sent.put_bits_from(virtual, lead, nbits)
    bits = bytearray(sent.getvalue())
    layout = LaneLayout(lane, blocks, first_block, interval, lead, chosen)
    return bits, layout


def random_error_positions(rng, rate, nbits):
    positions = []
    if rate <= 0:
        return positions
    log_keep = math.log1p(-rate)
    position = -1
    while True:
        position += 1 + int(math.log(1.0 - rng.random()) / log_keep)
        if position >= nbits:
            return positions
        positions.append(position)


def apply_errors(bits, positions):
    for position in positions:
        flip_bit(bits, position)
