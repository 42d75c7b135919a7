# ============================================================================
# txe_check.py : answers and last chunks under a periodic usb_txe_n
# ============================================================================

from .constants import FS_PER_NS, USB_CLK_PERIOD_FS
from .logs import LogError, parse_bridge_log, parse_trace_log
from .record_logs import parse_records_log

TXE_KINDS = ("txe_answer", "txe_last_chunk", "txe_phases", "txe_stream")
EDGE_NS = USB_CLK_PERIOD_FS / FS_PER_NS
LEVELS_LONGEST = 64

# Register access from the request's last word to the queued answer, about twice the
# time seen with usb_txe_n low
ACCESS_ALLOWANCE_NS = 500.0

# Record stream packets
OP_RECORD = 5
CHUNK_FIRST = 1 << 11
CHUNK_LAST = 1 << 10


def check_levels(levels):
    """A period of usb_txe_n levels that begins with a low edge and holds every high run
    at least two edges long, as the bridge figure allows.

    The first level is low so that no window starts or ends inside a high run."""
    if not isinstance(levels, str) or not 1 <= len(levels) <= LEVELS_LONGEST or \
            set(levels) - set("HL") or not levels.startswith("L"):
        raise ValueError("usb_txe_n levels %r must be 1 to %d of H and L, the first L"
                         % (levels, LEVELS_LONGEST))
    period = len(levels)
    for edge in range(period):
        if levels[edge] == "H" and levels[edge - 1] == "L" and levels[(edge + 1) % period] == "L":
            raise ValueError("usb_txe_n levels %s hold usb_txe_n high for a single edge, and the "
                             "bridge holds it high for at least two" % levels)
    return levels


def low_span(levels, lows):
    """Edges from the worst start of the period up to its lows-th low edge, both counted."""
    period = len(levels)
    worst = 0
    for start in range(period):
        seen = edges = 0
        while seen < lows:
            seen += levels[(start + edges) % period] == "L"
            edges += 1
        worst = max(worst, edges)
    return worst


def answer_bound_ns(period, words, levels=None):
    """Latest answer of `words` words after its request was taken.

    The bridge takes a word at every other low edge under one low edge per period, so
    each word leaves within two periods of the one before. The bus turn waits for a
    low edge and takes one step more, and one step is margin. Under levels every low
    edge takes a word, and the turn and the margin are one low edge each."""
    if levels:
        return ACCESS_ALLOWANCE_NS + low_span(levels, words + 2) * EDGE_NS
    return ACCESS_ALLOWANCE_NS + 2 * period * (words + 2) * EDGE_NS


def last_word_bound_ns(period, words_left, levels=None):
    """Latest last word of a chunk after the pattern's first edge, with words_left
    words from that edge on."""
    if levels:
        return low_span(levels, words_left + 2) * EDGE_NS
    return 2 * period * (words_left + 2) * EDGE_NS


def packets(taken):
    """The words taken, cut into packets of (header time, [(time, word), ..]).

    Raises LogError on a header that is no answer or record chunk."""
    result = []
    length = 0
    for time, word in taken:
        if length == 0:
            op, count = word >> 12, (word & 0xFFF) + 1
            if op in (1, 2):
                length = 2
            elif op in (3, 4):
                length = 2 + 2 * count
            elif op == OP_RECORD:
                length = 1 + (word & 0x3FF) + 1
            else:
                raise LogError("bridge.log: word %04x at %.0f ns heads no packet" % (word, time))
            result.append((time, []))
        result[-1][1].append((time, word))
        length -= 1
    return result


def period_of(item):
    return len(item["levels"]) if "levels" in item else item["high"] + 1


def check_txe(checker):
    expectations = [item for item in checker.expect["expectations"] if item["kind"] in TXE_KINDS]
    if expectations:
        TxeCheck(checker, expectations).run()


class TxeCheck:
    def __init__(self, checker, expectations):
        self.checker = checker
        self.results = checker.results
        self.expectations = expectations
        self.phases = {}

    def record(self, ok, name, detail=""):
        return self.results.record(ok, name, detail)

    def load(self):
        checker = self.checker
        try:
            self.trace = checker.trace or parse_trace_log(checker.path("trace.log"))
            self.stream = parse_records_log(checker.path("records.log"))
        except LogError as error:
            self.record(False, "trace.log and records.log readable for the usb_txe_n checks", str(error))
            return False
        self.windows = checker.case.get("txe_pattern", [])
        self.starts = {}
        for time, index, runs in self.trace.pattern_starts:
            self.starts.setdefault(index, (time, runs))
        self.chunks = {}
        for time, index, header in self.trace.last_chunks:
            self.chunks.setdefault(index, (time, header))
        self.taken = {}
        for time, command in self.trace.taken:
            self.taken.setdefault(command - checker.base, time)
        self.packets = None
        if any(item["kind"] == "txe_stream" for item in self.expectations):
            try:
                self.packets = packets(parse_bridge_log(checker.path("bridge.log")))
            except LogError as error:
                self.record(False, "bridge.log readable for the usb_txe_n stream checks", str(error))
        return True

    def window(self, item):
        for index, window in enumerate(self.windows):
            if window["start_ns"] == item["window_start_ns"]:
                return index, window
        return None, None

    def started(self, item, index, period):
        """Time of the pattern's first edge, or None after a failure is recorded."""
        if index is None:
            self.record(False, item["what"], "no usb_txe_n window at %d ns in case.json"
                        % item["window_start_ns"])
            return None
        if index not in self.starts:
            self.record(False, item["what"], "the pattern of window %d never started" % index)
            return None
        time, runs = self.starts[index]
        if "levels" in item:
            if runs != item["levels"]:
                self.record(False, item["what"], "window %d ran %s, not %s" % (index, runs, item["levels"]))
                return None
        elif runs != [period - 1, period - 1, 1, 1]:
            self.record(False, item["what"], "window %d ran %s, not %d high and 1 low"
                        % (index, runs, period - 1))
            return None
        return time

    def run(self):
        if not self.load():
            return
        for item in self.expectations:
            if item["kind"] == "txe_answer":
                self.check_answer(item)
            elif item["kind"] == "txe_last_chunk":
                self.check_last_chunk(item)
            elif item["kind"] == "txe_stream":
                self.check_stream(item)
        for item in self.expectations:
            if item["kind"] == "txe_phases":
                reached = sorted(set(self.phases.get(item["sweep"], [])))
                self.record(reached == list(range(item["period"])), item["what"],
                            "phases %s of %d" % (" ".join(map(str, reached)) or "none",
                                                 item["period"]))

    def check_answer(self, item):
        period = period_of(item)
        index, window = self.window(item)
        start = self.started(item, index, period)
        if start is None:
            return
        taken = self.taken.get(item["cmd"])
        if taken is None or not start <= taken < window["end_ns"]:
            self.record(False, item["what"], "request not taken inside the pattern (%s ns)" % taken)
            return
        phase = int(round((taken - start) / EDGE_NS)) % period
        self.phases.setdefault(item["sweep"], []).append(phase)
        bound = answer_bound_ns(period, item["words"], item.get("levels"))
        answers = [entry.time for entry in self.checker.entries_of(item["cmd"])
                   if entry.kind in ("wr", "rd")]
        if not answers:
            self.record(False, "%s, phase %d" % (item["what"], phase), "no answer")
            return
        latency = answers[0] - taken
        self.record(latency <= bound, "%s, phase %d" % (item["what"], phase),
                    "answered %.0f ns after the request was taken, bound %.0f ns" % (latency, bound))

    def check_last_chunk(self, item):
        period = period_of(item)
        index, window = self.window(item)
        start = self.started(item, index, period)
        if start is None:
            return
        if index not in self.chunks:
            self.record(False, item["what"], "no last-chunk header taken in window %d" % index)
            return
        header_time, header = self.chunks[index]
        words = (header & 0x3FF) + 1
        to_last = int(round((header_time + words * EDGE_NS - start) / EDGE_NS))
        phase = to_last % period
        self.phases.setdefault(item["sweep"], []).append(phase)
        name = "%s, phase %d" % (item["what"], phase)
        if to_last < 0 or phase != item["phase"]:
            self.record(False, name, "chunk %04x taken at %.0f ns, pattern from %.0f ns, expected "
                        "phase %d" % (header, header_time, start, item["phase"]))
            return
        bound = last_word_bound_ns(period, to_last + 1, item.get("levels"))
        later = [other["start_ns"] for other in self.windows if other["start_ns"] > window["start_ns"]]
        limit = later[0] if later else float("inf")
        ends = [record.time for record in self.stream.records if header_time <= record.time < limit]
        if not ends:
            self.record(False, name, "chunk %04x taken at %.0f ns, record not completed before the "
                        "next window" % (header, header_time))
            return
        latency = ends[0] - start
        self.record(latency <= bound, name,
                    "%d data words, %d left at the pattern start, last taken %.0f ns after it, "
                    "bound %.0f ns" % (words, to_last + 1, latency, bound))

    def check_stream(self, item):
        levels = item["levels"]
        index, window = self.window(item)
        start = self.started(item, index, len(levels))
        if start is None or self.packets is None:
            if start is not None:
                self.record(False, item["what"], "bridge.log could not be read")
            return
        lows = [edge for edge, level in enumerate(levels) if level == "L"]
        gaps = [(lows[(i + 1) % len(lows)] - lows[i] - 1) % len(levels) + 1 for i in range(len(lows))]
        word_bound = max(gaps)
        header_bound = 2 * word_bound

        # The record whose first chunk is the first one taken after the pattern's first edge
        chunks = [words for _, words in self.packets if words[0][1] >> 12 == OP_RECORD]
        open_at_start = False
        first = None
        for position, words in enumerate(chunks):
            header = words[0][1]
            if words[0][0] >= start:
                first = position
                break
            open_at_start = (open_at_start or bool(header & CHUNK_FIRST)) and not header & CHUNK_LAST
        if open_at_start:
            self.record(False, item["what"], "a record was still open at the pattern's first edge "
                        "(%.0f ns)" % start)
            return
        if first is None or chunks[first][0][0] >= window["end_ns"] or \
                not chunks[first][0][1] & CHUNK_FIRST:
            self.record(False, item["what"], "no record's first chunk taken from the pattern's first "
                        "edge (%.0f ns) to the window's end (%d ns)" % (start, window["end_ns"]))
            return

        # Gaps in edges between words of a chunk and from one chunk to the next header
        header_time = chunks[first][0][0]
        phase = int(round((header_time - start) / EDGE_NS)) % len(levels)
        worst_word = worst_header = (0, header_time)
        previous = None
        complete = False
        count = words_taken = 0
        for words in chunks[first:]:
            header = words[0][1]
            if count and header & CHUNK_FIRST:
                break
            count += 1
            words_taken += len(words)
            if previous is not None:
                worst_header = max(worst_header, (int(round((words[0][0] - previous) / EDGE_NS)), words[0][0]))
            for (before, _), (after, _) in zip(words, words[1:]):
                worst_word = max(worst_word, (int(round((after - before) / EDGE_NS)), after))
            previous = words[-1][0]
            if len(words) == 1 + (header & 0x3FF) + 1 and header & CHUNK_LAST:
                complete = True
                break
        name = "%s, first chunk at edge %d of the period" % (item["what"], phase)
        if not complete:
            self.record(False, name, "record not completed: %d words in %d chunks taken from %.0f ns, "
                        "the last at %.0f ns" % (words_taken, count, header_time, previous))
            return
        self.record(worst_word[0] <= word_bound, "%s, words inside a chunk" % name,
                    "%d words in %d chunks, longest gap %d edges at %.0f ns, bound %d edges (the "
                    "longest high run and one)" % (words_taken, count, worst_word[0], worst_word[1],
                                                   word_bound))
        self.record(worst_header[0] <= header_bound, "%s, chunk headers" % name,
                    "longest gap before a header %d edges at %.0f ns, bound %d edges (twice the longest high run and one)"
                    % (worst_header[0], worst_header[1], header_bound))
        self.record(previous < window["end_ns"], "%s, record taken inside the window" % name,
                    "last word at %.0f ns, %.1f us after the first header, window ends at %d ns"
                    % (previous, (previous - header_time) / 1000, window["end_ns"]))
