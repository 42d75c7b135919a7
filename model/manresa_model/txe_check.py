# ============================================================================
# txe_check.py : answers and last chunks under a periodic usb_txe_n
# ============================================================================

from .constants import FS_PER_NS, USB_CLK_PERIOD_FS
from .logs import LogError, parse_trace_log
from .record_logs import parse_records_log

TXE_KINDS = ("txe_answer", "txe_last_chunk", "txe_phases")
EDGE_NS = USB_CLK_PERIOD_FS / FS_PER_NS

# Register access from the request's last word to the queued answer, about twice the
# time seen with usb_txe_n low
ACCESS_ALLOWANCE_NS = 500.0


def answer_bound_ns(period, words):
    """Latest answer of `words` words after its request was taken.

    The bridge takes a word at every other low edge under one low edge per period, so
    each word leaves within two periods of the one before. The bus turn waits for a
    low edge and takes one step more, and one step is margin."""
    return ACCESS_ALLOWANCE_NS + 2 * period * (words + 2) * EDGE_NS


def last_word_bound_ns(period, words_left):
    """Latest last word of a chunk after the pattern's first edge, with words_left
    words from that edge on."""
    return 2 * period * (words_left + 2) * EDGE_NS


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
        if runs != [period - 1, period - 1, 1, 1]:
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
        for item in self.expectations:
            if item["kind"] == "txe_phases":
                reached = sorted(set(self.phases.get(item["sweep"], [])))
                self.record(reached == list(range(item["period"])), item["what"],
                            "phases %s of %d" % (" ".join(map(str, reached)) or "none",
                                                 item["period"]))

    def check_answer(self, item):
        period = item["high"] + 1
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
        bound = answer_bound_ns(period, item["words"])
        answers = [entry.time for entry in self.checker.entries_of(item["cmd"])
                   if entry.kind in ("wr", "rd")]
        if not answers:
            self.record(False, "%s, phase %d" % (item["what"], phase), "no answer")
            return
        latency = answers[0] - taken
        self.record(latency <= bound, "%s, phase %d" % (item["what"], phase),
                    "answered %.0f ns after the request was taken, bound %.0f ns" % (latency, bound))

    def check_last_chunk(self, item):
        period = item["high"] + 1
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
        bound = last_word_bound_ns(period, to_last + 1)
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
