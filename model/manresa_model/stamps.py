# ============================================================================
# stamps.py : per-lane SKP stamps and SKP-length changes
# ============================================================================

from bisect import bisect_right

from .constants import NUM_LANES

STAMP_AGE_MASK = 0xFFFF
STAMP_LENGTH_SHIFT = 16
STAMP_CHANGED = 1 << 19
STAMP_VALID = 1 << 20
STAMP_FIELDS = STAMP_AGE_MASK | 7 << STAMP_LENGTH_SHIFT | STAMP_CHANGED | STAMP_VALID

NO_REFERENCE = object()


def stamp_word(age, length, changed):
    return ((age & STAMP_AGE_MASK) | length << STAMP_LENGTH_SHIFT
            | (STAMP_CHANGED if changed else 0) | STAMP_VALID)


def stamp_age(table_count, index):
    """Age of a stamp in the drain: (word 11 - 1 - index) mod 2^16."""
    return (table_count - 1 - index) & STAMP_AGE_MASK


class StampTable:
    """Stamps and change references of the sixteen lanes, stepped once per valid
    output word. A length of None is a flagged word that the model could not match,
    whose set length and change are not known."""

    def __init__(self):
        self.stamps = [None] * NUM_LANES
        self.references = [NO_REFERENCE] * NUM_LANES

    def restart(self):
        """Index restart (RUN set, resync): stamps cleared, references kept."""
        self.stamps = [None] * NUM_LANES

    def reset(self):
        """Core reset: stamps and references cleared."""
        self.stamps = [None] * NUM_LANES
        self.references = [NO_REFERENCE] * NUM_LANES

    def step(self, index, in_sync, flags):
        """Output word index with its in-sync lanes and the kept set length of
        each lane whose word carries the SKP flag.

        Returns the lanes whose stamp was loaded with the changed flag, the lanes
        whose change is not known, and the change of each flagged lane.
        """
        changed = unknown = 0
        outcome = {}
        for lane in range(NUM_LANES):
            bit = 1 << lane
            if not in_sync & bit:
                self.stamps[lane] = None
                self.references[lane] = NO_REFERENCE
                continue
            if lane not in flags:
                continue
            length = flags[lane]
            reference = self.references[lane]
            if reference is NO_REFERENCE:
                change = False
            elif length is None or reference is None:
                change = None
            else:
                change = reference != length
            self.stamps[lane] = (index, length, change)
            self.references[lane] = length
            outcome[lane] = change
            if change:
                changed |= bit
            elif change is None:
                unknown |= bit
        return changed, unknown, outcome

    def words(self, table_count, in_sync):
        """Header words 12 to 27 for the count in word 11, valid only for lanes in
        sync at the trigger entry, or None with the lanes whose stamp is not known."""
        words = []
        unknown = []
        for lane, stamp in enumerate(self.stamps):
            if stamp is None or not in_sync >> lane & 1:
                words.append(0)
                continue
            index, length, change = stamp
            if length is None or change is None:
                unknown.append(lane)
                words.append(0)
            else:
                words.append(stamp_word(stamp_age(table_count, index), length, change))
        return (None, unknown) if unknown else (words, [])


class StampHistory:
    """Every output word's SKP flags and changes, from which the table at any
    output word and any index restart is read."""

    def __init__(self):
        self.flag_lines = [[] for _ in range(NUM_LANES)]
        self.flags = [[] for _ in range(NUM_LANES)]
        self.sync_start = [[] for _ in range(NUM_LANES)]
        self.table = StampTable()
        self.changes = []
        self.unknown = []

    def step(self, in_sync, flags):
        index = len(self.changes)
        changed, unknown, outcome = self.table.step(index, in_sync, flags)
        self.changes.append(changed)
        self.unknown.append(unknown)
        for lane in range(NUM_LANES):
            starts = self.sync_start[lane]
            if not in_sync >> lane & 1:
                starts.append(-1)
            else:
                starts.append(starts[-1] if starts and starts[-1] >= 0 else index)
            if lane in outcome:
                self.flag_lines[lane].append(index)
                self.flags[lane].append((flags[lane], outcome[lane]))

    def table_at(self, restart, last, in_sync):
        """Stamp words at output word last of a numbering that starts at output word
        restart, or None with the lanes whose stamp is not known."""
        words = []
        unknown = []
        for lane in range(NUM_LANES):
            start = self.sync_start[lane][last] if 0 <= last < len(self.changes) else -1
            if start < 0 or not in_sync >> lane & 1:
                words.append(0)
                continue
            lines = self.flag_lines[lane]
            position = bisect_right(lines, last) - 1
            if position < 0 or lines[position] < max(start, restart):
                words.append(0)
                continue
            length, change = self.flags[lane][position]
            if length is None or change is None:
                unknown.append(lane)
                words.append(0)
                continue
            words.append(stamp_word(last - lines[position], length, change))
        return (None, unknown) if unknown else (words, [])


def stamp_fields(word):
    """(age, length, changed, valid) of one stamp word."""
    return (word & STAMP_AGE_MASK, word >> STAMP_LENGTH_SHIFT & 7,
            bool(word & STAMP_CHANGED), bool(word & STAMP_VALID))


def stamped_index(age, table_count):
    """Index of the stamped output word: word 11 less one less the age, modulo 2^32."""
    return (table_count - 1 - age) & 0xFFFFFFFF
