# ============================================================================
# stamps.py : per-lane SKP stamps and SKP-length changes
# ============================================================================

from .constants import NUM_LANES

STAMP_INDEX_MASK = 0xFFFF
STAMP_LENGTH_SHIFT = 16
STAMP_CHANGED = 1 << 19
STAMP_VALID = 1 << 20
STAMP_FIELDS = STAMP_INDEX_MASK | 7 << STAMP_LENGTH_SHIFT | STAMP_CHANGED | STAMP_VALID


class Stamp:
    """Latest SKP set of one lane. length and changed are None where the model
    could not match the lane's word, so the stamp is not known."""

    __slots__ = ("index", "length", "changed")

    def __init__(self, index, length, changed):
        self.index = index
        self.length = length
        self.changed = changed

    def known(self):
        return self.length is not None and self.changed is not None

    def word(self):
        return ((self.index & STAMP_INDEX_MASK) | self.length << STAMP_LENGTH_SHIFT
                | (STAMP_CHANGED if self.changed else 0) | STAMP_VALID)


class StampTable:
    """The sixteen stamps, updated once per valid output word."""

    def __init__(self):
        self.stamps = [None] * NUM_LANES

    def clear(self):
        self.stamps = [None] * NUM_LANES

    def step(self, index, in_sync, flags):
        """Output word index with its in-sync lanes and, per lane whose word
        carries the SKP flag, the kept set length (None when not known).

        Returns the lanes whose stamp was loaded with the changed flag, and
        the lanes whose change is not known.
        """
        changed = unknown = 0
        for lane in range(NUM_LANES):
            bit = 1 << lane
            if not in_sync & bit:
                self.stamps[lane] = None
                continue
            if lane not in flags:
                continue
            length = flags[lane]
            previous = self.stamps[lane]
            if previous is None:
                change = False
            elif length is None or previous.length is None:
                change = None
            else:
                change = previous.length != length
            self.stamps[lane] = Stamp(index, length, change)
            if change:
                changed |= bit
            elif change is None:
                unknown |= bit
        return changed, unknown

    def words(self, in_sync):
        """Header words 12 to 27, valid only for lanes in sync at the trigger
        entry, or None with the lanes whose stamp is not known."""
        words = []
        unknown = []
        for lane, stamp in enumerate(self.stamps):
            if stamp is None or not in_sync >> lane & 1:
                words.append(0)
            elif not stamp.known():
                unknown.append(lane)
                words.append(0)
            else:
                words.append(stamp.word())
        return (None, unknown) if unknown else (words, [])


def stamp_fields(word):
    """(index low bits, length, changed, valid) of one stamp word."""
    return (word & STAMP_INDEX_MASK, word >> STAMP_LENGTH_SHIFT & 7,
            bool(word & STAMP_CHANGED), bool(word & STAMP_VALID))


def full_index(stamp_index, table_count):
    """Full output-word index of a stamp: the largest value below the table's
    count with the stamp's low 16 bits."""
    index = (table_count - 1) - ((table_count - 1 - stamp_index) & STAMP_INDEX_MASK)
    return index
