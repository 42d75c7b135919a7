# ============================================================================
# rates.py : SDRAM model log and sustained record rates
# ============================================================================

from .logs import LogError, _lines, _time

SDRAM_CYCLE_NS = 10.0
BYTES_PER_BEAT = 4
BYTES_PER_WORD = 4
STAT_INTEGERS = ("cycles", "cycles_after_init", "init_done_ns", "read_beats", "write_beats",
                 "busy_cycles", "refreshes", "rows_opened", "unwritten_reads", "words_stored",
                 "contention_cycles", "resets", "violations")
STAT_REALS = ("busy_fraction", "max_refresh_debt")
WINDOW_FIELDS = ("start", "cycles", "busy", "read_beats", "write_beats", "refreshes")


# ----------------------------------------------------------------------------
# sdram.log
# ----------------------------------------------------------------------------
class SdramWindow:
    __slots__ = ("start", "end", "cycles", "busy", "read_beats", "write_beats", "refreshes")

    def __init__(self, end, fields):
        self.end = end
        for name, value in zip(WINDOW_FIELDS, fields):
            setattr(self, name, value)


class SdramLog:
    def __init__(self):
        self.resets = []
        self.init_ns = None
        self.violations = []
        self.windows = []
        self.stats = {}
        self.kinds = {}
        self.closest = {}


def parse_sdram_log(path):
    log = SdramLog()
    for number, tokens in _lines(path):
        where = "%s:%d" % (path, number)
        if len(tokens) < 2:
            raise LogError("%s: too few fields" % where)
        time = _time(tokens[0], where)
        kind = tokens[1]
        if kind == "RESET" and len(tokens) == 3 and tokens[2] in ("0", "1"):
            log.resets.append((time, int(tokens[2])))
        elif kind == "INIT" and len(tokens) == 4 and tokens[2] == "mode":
            log.init_ns = time
        elif kind == "VIOLATION" and len(tokens) >= 3:
            log.violations.append((time, tokens[2], " ".join(tokens[3:])))
        elif kind == "WINDOW" and len(tokens) == 2 + 2 * len(WINDOW_FIELDS):
            names = tokens[2::2]
            if tuple(names) != WINDOW_FIELDS or not all(value.isdigit() for value in tokens[3::2]):
                raise LogError("%s: malformed window line" % where)
            log.windows.append(SdramWindow(time, [int(value) for value in tokens[3::2]]))
        elif kind == "STAT" and len(tokens) == 4 and tokens[2] in STAT_INTEGERS + STAT_REALS:
            try:
                value = int(tokens[3]) if tokens[2] in STAT_INTEGERS else float(tokens[3])
            except ValueError:
                raise LogError("%s: %r is not a number" % (where, tokens[3]))
            log.stats[tokens[2]] = value
        elif kind == "STAT" and len(tokens) == 5 and tokens[2] == "violation" and tokens[4].isdigit():
            log.kinds[tokens[3]] = int(tokens[4])
        elif kind == "STAT" and len(tokens) == 5 and tokens[2] == "closest":
            log.closest[tokens[3]] = _time(tokens[4], where)
        else:
            raise LogError("%s: unrecognised line %r" % (where, " ".join(tokens)))
    missing = [name for name in STAT_INTEGERS + STAT_REALS if name not in log.stats]
    if missing:
        raise LogError("%s: totals missing (%s), the run did not finish" % (path, ", ".join(missing)))
    return log


# ----------------------------------------------------------------------------
# Rates
# ----------------------------------------------------------------------------
def mb_per_s(byte_count, span_ns):
    return byte_count * 1e3 / span_ns if span_ns > 0 else 0.0


class RateFigures:
    """Rates over the steady part: the records after the first `skip` ones,
    timed from the completion of record `skip` to that of the last."""

    def __init__(self, built_ns, received, skip):
        self.count = min(len(built_ns), len(received))
        self.skip = skip
        self.steady = self.count - skip - 1
        self.write_mb_s = self.read_mb_s = 0.0
        self.latencies = [arrival - built for built, (arrival, _) in zip(built_ns, received)]
        self.start_ns = self.end_ns = None
        if self.steady < 1:
            return
        sizes = [size for _, size in received[skip + 1:self.count]]
        self.write_mb_s = mb_per_s(sum(sizes), built_ns[self.count - 1] - built_ns[skip])
        self.read_mb_s = mb_per_s(sum(sizes), received[self.count - 1][0] - received[skip][0])
        self.start_ns = built_ns[skip]
        self.end_ns = received[self.count - 1][0]


class SdramFigures:
    """SDRAM activity in the statistics windows that lie inside [start, end]."""

    def __init__(self, windows, start_ns, end_ns):
        inside = [window for window in windows if window.start >= start_ns and window.end <= end_ns]
        self.windows = len(inside)
        cycles = sum(window.cycles for window in inside)
        self.busy = sum(window.busy for window in inside) / cycles if cycles else 0.0
        span_ns = cycles * SDRAM_CYCLE_NS
        self.write_mb_s = mb_per_s(BYTES_PER_BEAT * sum(window.write_beats for window in inside), span_ns)
        self.read_mb_s = mb_per_s(BYTES_PER_BEAT * sum(window.read_beats for window in inside), span_ns)
        self.refreshes = sum(window.refreshes for window in inside)
        self.refreshes_per_ms = self.refreshes * 1e6 / span_ns if span_ns else 0.0


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def check_rates(checker):
    results = checker.results
    try:
        log = parse_sdram_log(checker.path("sdram.log"))
    except LogError as error:
        results.record(False, "sdram.log readable", str(error))
        log = None
    else:
        results.record(True, "sdram.log readable",
                       "initialised at %s ns" % log.init_ns if log.init_ns is not None
                       else "not initialised")
        first = log.violations[0] if log.violations else None
        results.record(not log.violations and log.stats["violations"] == 0,
                       "SDRAM model saw no violation",
                       "%d violations, first at %.0f ns: %s %s" % ((log.stats["violations"],) + first)
                       if first else "")

    target = checker.params.get("rates")
    if target:
        RateCheck(checker, log, target).run()


class RateCheck:
    def __init__(self, checker, log, target):
        self.checker = checker
        self.results = checker.results
        self.log = log
        self.target_mb_s = float(target["mb_s"])
        self.skip = int(target.get("skip_records", 1))

    def record(self, ok, name, detail=""):
        return self.results.record(ok, "rates: " + name, detail)

    def run(self):
        pulses = self.checker.case.get("trig_pulses")
        if not pulses:
            self.record(False, "trigger pulses in case.json", "none found")
            return
        if self.log is None:
            self.record(False, "SDRAM statistics", "sdram.log unusable")
            return
        self.record(self.log.init_ns is not None, "SDRAM initialised",
                    "at %.0f ns" % self.log.init_ns if self.log.init_ns is not None else "never")

        # The record stream parsers belong to the record checker.
        try:
            from .record_logs import parse_probe_log, parse_records_log
        except ImportError as error:
            self.record(False, "record stream parsers present", str(error))
            return
        try:
            stream = parse_records_log(self.checker.path("records.log"))
            probe = parse_probe_log(self.checker.path("trace_probe.log"))
        except LogError as error:
            self.record(False, "record logs readable", str(error))
            return

        # triggers and records
        events = [trigger for trigger in probe.triggers if trigger.event]
        accepted = [trigger for trigger in events if trigger.accepted]
        rejected = len(events) - len(accepted)
        self.record(len(accepted) == len(pulses) and rejected == 0, "every trigger pulse taken",
                    "%d pulses, %d triggers, %d accepted, %d rejected"
                    % (len(pulses), len(events), len(accepted), rejected))
        received = [(record.time, BYTES_PER_WORD * len(record.words)) for record in stream.records]
        lost = len(accepted) - len(received)
        self.record(len(received) == len(pulses) and not stream.discarded and not stream.faults,
                    "every record received whole",
                    "%d records, %d built, %d discarded, %d stream faults"
                    % (len(received), len(probe.built), len(stream.discarded), len(stream.faults)))

        # sustained rates
        figures = RateFigures(probe.built, received, self.skip)
        if figures.steady < 1:
            self.record(False, "steady part", "%d records built and received, %d skipped"
                        % (figures.count, self.skip))
            return
        detail = "%.1f MB/s over records %d to %d, target %.0f MB/s"
        self.record(figures.write_mb_s >= self.target_mb_s, "record write rate",
                    detail % (figures.write_mb_s, self.skip + 2, figures.count, self.target_mb_s))
        self.record(figures.read_mb_s >= self.target_mb_s, "host read rate",
                    detail % (figures.read_mb_s, self.skip + 2, figures.count, self.target_mb_s))
        spacing_ns = min(later[0] - earlier[0] for earlier, later in zip(pulses, pulses[1:])) \
            if len(pulses) > 1 else 0.0
        worst = max(figures.latencies)
        self.record(worst <= spacing_ns, "host takes each record before the next trigger",
                    "longest build-to-receipt time %.1f us, trigger spacing %.1f us"
                    % (worst / 1e3, spacing_ns / 1e3))

        # every record went through the SDRAM
        total = sum(size for _, size in received)
        written = BYTES_PER_BEAT * self.log.stats["write_beats"]
        read = BYTES_PER_BEAT * self.log.stats["read_beats"]
        self.record(written >= total and read >= total, "record bytes written to and read from the SDRAM",
                    "%d record bytes, %d written, %d read" % (total, written, read))

        sdram = SdramFigures(self.log.windows, figures.start_ns, figures.end_ns)
        self.record(sdram.windows > 0, "SDRAM figures over the steady part",
                    "busy %.3f, write %.1f MB/s, read %.1f MB/s, %d refreshes (%.1f per ms), "
                    "max refresh debt %.2f, %d lost, %d rejected, %d windows"
                    % (sdram.busy, sdram.write_mb_s, sdram.read_mb_s, sdram.refreshes,
                       sdram.refreshes_per_ms, self.log.stats["max_refresh_debt"], max(lost, 0),
                       rejected, sdram.windows))
