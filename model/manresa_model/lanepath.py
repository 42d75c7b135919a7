# ============================================================================
# lanepath.py : SKP deletion, content streams, alignment and compare
# ============================================================================

import hashlib
from array import array
from bisect import bisect_right

from .bitstream import BitWriter
from .constants import (
    ALIGN_THRESHOLD, ALIGN_WINDOW, BLOCK_BITS, DATA_MASK, TAG_BLOCK_START, TAG_SKP,
    WORD36_MASK, WORDS_PER_BLOCK,
)

SKP_COUNT_LIMIT = 7
from .receiver import KIND_SKP, track
from .traffic import skp_bits


# ----------------------------------------------------------------------------
# Content stream of one lane
# ----------------------------------------------------------------------------
class LaneContent:
    """Words a locked receiver delivers after SKP deletion.

    content holds the transmitted content index of each word, or -1 for a
    word spliced across an undetected clock drop. skp_length holds the length
    of the SKP set deleted just before each word, which the lane keeps with the
    SKP flag of its next forward when the set's first word was deleted in the
    mask.
    """

    def __init__(self):
        self.words = []
        self.end_bits = array("q")
        self.content = array("q")
        self.skp_length = array("b")
        self.blocks = []
        self.problems = []

    def digest(self):
        hasher = hashlib.sha256()
        for word, end_bit, content in zip(self.words, self.end_bits, self.content):
            hasher.update(b"%x %d %d\n" % (word, end_bit, content))
        return hasher.hexdigest()


class PieceMap:
    """Received bit index to transmitted bit index across dropped slots."""

    def __init__(self, pieces):
        self.pieces = pieces
        self.rx_starts = []
        total = 0
        for start, end in pieces:
            self.rx_starts.append(total)
            total += end - start
        self.length = total

    def piece_of(self, rx):
        return bisect_right(self.rx_starts, rx) - 1

    def to_tx(self, rx):
        index = self.piece_of(rx)
        return self.pieces[index][0] + rx - self.rx_starts[index]

    def to_rx(self, tx):
        for index, (start, end) in enumerate(self.pieces):
            if start <= tx < end:
                return self.rx_starts[index] + tx - start
        raise ValueError("bit %d was not received" % tx)


def received_segments(clock, nbits):
    """Transmitted bit ranges received, split where the receiver restarts."""
    segments = [[]]
    cursor = 0
    for first, end, gap in clock.drop_ranges():
        first_bit = min(2 * first, nbits)
        end_bit = min(2 * end, nbits)
        if first_bit > cursor:
            segments[-1].append((cursor, first_bit))
        if gap.detected:
            segments.append([])
        cursor = max(cursor, end_bit)
    if cursor < nbits:
        segments[-1].append((cursor, nbits))
    return [segment for segment in segments if segment]


def lane_content(bits, layout, clock, nbits, keep_skp=False):
    """Words after SKP deletion, or with keep_skp every word the elastic
    buffer receives, SKP words included with content -1."""
    result = LaneContent()
    for pieces in received_segments(clock, nbits):
        _parse_segment(bits, layout, pieces, result, keep_skp)
    return result


def _parse_segment(bits, layout, pieces, result, keep_skp=False):
    piece_map = PieceMap(pieces)
    if len(pieces) == 1:
        buffer = bits
        limit = pieces[0][1]
    else:
        writer = BitWriter()
        for start, end in pieces:
            writer.put_bits_from(bits, start, end - start)
        buffer = writer.getvalue()
        limit = piece_map.length

    def to_tx(position):
        return position if buffer is bits else piece_map.to_tx(position)

    def same_piece(first, last):
        return buffer is bits or piece_map.piece_of(first) == piece_map.piece_of(last)

    lead = layout.lead
    deleted = 0
    start_tx = layout.next_boundary(pieces[0][0] + lead) - lead
    start = start_tx if buffer is bits else piece_map.to_rx(start_tx)
    blocks, drop = track(buffer, start, limit)
    if drop is not None:
        result.problems.append("lane %d: lock would drop at bit %d" % (layout.lane, to_tx(drop)))

    for block in blocks:
        position = block.position
        spliced = not same_piece(position, position + block.length - 1)
        tx = to_tx(position)
        result.blocks.append((tx, block.kind, block.header_ok))
        block_index = None
        if not spliced:
            kind, index, where = layout.locate(tx + lead)
            expected_skp = kind == "skp"
            length = skp_bits(layout.skp_symbols[index]) if expected_skp else BLOCK_BITS
            complete = position + max(length, block.length) <= limit
            if (where != 0 or expected_skp != (block.kind == KIND_SKP)
                    or (complete and length != block.length)):
                result.problems.append("lane %d: block at bit %d parsed as kind %d, %d bits"
                                       % (layout.lane, tx, block.kind, block.length))
            if kind == "block":
                block_index = index
        # A set's first word starts the count afresh, so of two sets without a
        # forward between them only the second is measured.
        if block.kind == KIND_SKP and not keep_skp:
            deleted = min(len(block.words), SKP_COUNT_LIMIT)
            continue
        for word_index, word in enumerate(block.words):
            if block.kind == KIND_SKP:
                result.words.append(word)
                result.end_bits.append(to_tx(position + 2 + 32 * word_index + 31))
                result.content.append(-1)
                result.skp_length.append(0)
                continue
            first = position + 2 + 32 * word_index
            last = first + 31
            content = -1
            if block_index is not None:
                content = layout.content_index(block_index, word_index)
            elif same_piece(first, last):
                kind, index, where = layout.locate(to_tx(first) + lead)
                if kind == "block" and where >= 2 and (where - 2) % 32 == 0:
                    content = layout.content_index(index, (where - 2) // 32)
            result.words.append(word)
            result.end_bits.append(to_tx(last))
            result.content.append(content)
            result.skp_length.append(deleted)
            deleted = 0


# ----------------------------------------------------------------------------
# Expected words and compare
# ----------------------------------------------------------------------------
def compare(word, expected):
    """Data bits that differ and whether any of the 36 bits but the SKP tag differs."""
    difference = (word ^ expected) & WORD36_MASK & ~TAG_SKP
    return (difference & DATA_MASK).bit_count(), difference != 0


def alignment_match(words, alignment_block):
    """Four forwarded words match the alignment block."""
    if len(words) < WORDS_PER_BLOCK or not words[0] & TAG_BLOCK_START:
        return False
    distance = sum(((word ^ reference) & DATA_MASK).bit_count()
                   for word, reference in zip(words, alignment_block))
    return distance <= ALIGN_THRESHOLD


def periodic_miss(words, alignment_block):
    """The check at generator addresses 0..3 misses."""
    if not words[0] & TAG_BLOCK_START:
        return True
    distance = sum(((word ^ reference) & DATA_MASK).bit_count()
                   for word, reference in zip(words, alignment_block))
    return distance > ALIGN_THRESHOLD


# ----------------------------------------------------------------------------
# Alignment
# ----------------------------------------------------------------------------
def signed_offset(value, length):
    value %= length
    return value - length if value >= length // 2 else value


def choose_arc(positions, length, window=ALIGN_WINDOW):
    """Reference of the initial alignment and the lanes inside its arc.

    positions maps lane to first match position. The arc of window words
    holding the most lanes wins, ties go to the smallest span and then to
    the lowest lane at the arc start.
    """
    best = None
    for start_lane in sorted(positions):
        reference = positions[start_lane]
        members = [lane for lane in sorted(positions)
                   if (positions[lane] - reference) % length <= window]
        span = max((positions[lane] - reference) % length for lane in members)
        key = (-len(members), span, start_lane)
        if best is None or key < best[0]:
            best = (key, reference, members)
    if best is None:
        return None, []
    return best[1] % length, best[2]


def initial_delays(positions, length, window=ALIGN_WINDOW):
    reference, members = choose_arc(positions, length, window)
    delays = {lane: window - ((positions[lane] - reference) % length) for lane in members}
    return reference, delays


def rejoin_delay(position, reference, length, window=ALIGN_WINDOW):
    """Deskew delay of a rejoining lane, or None when it is refused."""
    offset = signed_offset(position - reference, length)
    if abs(offset) > window:
        return None
    return window - offset


def generator_address(forward_index, reference, length, window=ALIGN_WINDOW):
    return (forward_index - window - reference) % length


# ----------------------------------------------------------------------------
# Outcome prediction from content phases
# ----------------------------------------------------------------------------
PREDICTION_MARGIN_WORDS = 6


def content_position(layout, clock, time_fs, length):
    """Alignment position of a lane at a time, in words modulo L.

    A lane that sends pattern address a at time t has its alignment block
    forwarded (L - a) words later, so its position is -a.
    """
    slot = max(0, clock.last_slot_before(time_fs))
    content = layout.content_at(2 * slot + layout.lead)
    return (-content) % length


def predict_alignment(positions, length, window=ALIGN_WINDOW,
                      margin=PREDICTION_MARGIN_WORDS):
    """Final alignment of each lane from estimated positions.

    Returns lane -> (offset, verdict) where verdict is "aligned", "refused"
    or "uncertain". A lane outside the arc but within the window rejoins
    later, so only the offset from the reference decides.
    """
    reference, _ = choose_arc(positions, length, window)
    outcome = {}
    for lane, position in positions.items():
        offset = signed_offset(position - reference, length)
        if abs(offset) <= window - margin:
            verdict = "aligned"
        elif abs(offset) >= window + margin:
            verdict = "refused"
        else:
            verdict = "uncertain"
        outcome[lane] = (offset, verdict)
    return reference, outcome
