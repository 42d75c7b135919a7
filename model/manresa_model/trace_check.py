# ============================================================================
# trace_check.py : records at the bridge pins against the model
# ============================================================================

from bisect import bisect_left, bisect_right

from .constants import (
    DATA_MASK, NUM_LANES, REG_OS_MATCH_MASK, REG_OS_MATCH_VALUE, REG_POST_TRIGGER,
    REG_PRE_TRIGGER, REG_RAW_EVERY, REG_TRACE_CONTROL, REG_TRIGGER_ENABLE, REG_TRIGGER_LANES,
    REG_ERROR_FLAGS, REG_LANE_ENABLE, REG_SKP_LANES, REG_WARNING_LEVEL, ERROR_RECORDS_DROPPED,
    WARNING_LEVEL_RESET, SKP_LANES_RESET, TAG_BLOCK_START, TAG_OS, TAG_SKP, TRACE_ARM,
    TRACE_TRIGGER, TRIGGER_LANES_RESET, TRIGGER_SOURCES, PRE_TRIGGER_RESET, POST_TRIGGER_RESET,
    group_of,
)
from .lanepath import compare, lane_content
from .logs import LogError, parse_trace_log
from .record_logs import parse_probe_log, parse_raw_log, parse_records_log
from .stamps import StampHistory, stamp_fields, stamped_index
from . import records as rec

CORE_NS = 20.0
STATE_IDLE, STATE_REFILL, STATE_ARMED, STATE_POST, STATE_DRAIN = range(5)
BUSY_STATES = (STATE_REFILL, STATE_POST, STATE_DRAIN)
ALIGNED_PRE_LIMIT = rec.ALIGNED_PAYLOAD_CAP - 1
RAW_PRE_LIMIT = rec.RAW_ENTRY_CAP - 1
WORD_SOURCES = (rec.SOURCE_MISMATCH, rec.SOURCE_ORDERED_SET, rec.SOURCE_SKP_LENGTH)
ENABLE_SKP_LENGTH = 1 << (rec.SOURCE_SKP_LENGTH - 1)
ASYNC_ENABLES = 0b01011
SOURCE_NAMES = {index + 1: name for index, name in enumerate(TRIGGER_SOURCES)}

# Bounds on what the RTL pipeline may add; none of them is set by the traffic.
EVENT_SLACK_NS = 3 * CORE_NS
ENTRY_LINES_AFTER_EVENT = 3
WORD_TO_EVENT_NS = (-EVENT_SLACK_NS, 10 * CORE_NS)
PIN_TO_EVENT_NS = (0.0, 10 * CORE_NS)
LEAVE_TO_EVENT_NS = (-5 * CORE_NS, 10 * CORE_NS)
TAKE_TO_EVENT_NS = (0.0, 20 * CORE_NS)
TIMESTAMP_OFFSET_LIMIT = 4
MATCH_CYCLES = 64
RAW_INDEX_LIMIT = 3
RESYNC_INDEX_LIMIT = 3
TTS_SLACK_NS = 10 * CORE_NS
READ_WINDOW_NS = 2500.0
ERROR_SETTLE_NS = 1000.0
BACKLOG_CYCLES = 50
SLOTS = 512
SDRAM_INIT_NS = 200000.0
SDRAM_READY_NS = 250000.0
RAW_POP_MAX_NS = 4000.0
IN_SYNC_SETTLE_NS = 2000.0
# An aligned window closes after this many core cycles in POST without an entry. An
# output word this close to the bound cannot be placed on either side of it.
WINDOW_QUIET_CYCLES = 256
QUIET_MARGIN_NS = 8 * CORE_NS
# Record-path races of the specification: a reservation this close before a core
# reset may go uncounted, and a record whose last word was taken this close before
# an SDRAM reset, or that the adapter completes after it, may be counted as dropped.
# Both domains stop using the record crossing at its stop flag, which leads the
# crossing reset by the stop lead, so both windows include it. The SDRAM race is the
# path from the pins to the core's snapshot capture, taken as in the device, where
# the first stage of each of the four synchronizer passes can settle a cycle late.
# The testbench reaches at most the path without the four late cycles.
REF_NS = 40.0
STOP_LEAD_NS = 4 * REF_NS
CORE_RACE_NS = 3 * CORE_NS + STOP_LEAD_NS
HOST_NS = 10.0
SDRAM_NS = 10.0
SDRAM_RACE_NS = (
    # record-done pulse to the Gray count
    HOST_NS
    # Gray count synchronizer, late settle
    + 2 * SDRAM_NS + SDRAM_NS
    # event, pending free, slot table read, freed count
    + 6 * SDRAM_NS
    # slot table busy with a read lookup
    + 2 * SDRAM_NS
    # snapshot just ahead, its request synchronizer with late settle and acknowledge
    + 3 * CORE_NS + CORE_NS
    # acknowledge synchronizer with late settle and next snapshot
    + 3 * SDRAM_NS + SDRAM_NS
    # request synchronizer with late settle and capture
    + 3 * CORE_NS + CORE_NS
    # no capture after the core's copy of the record stop rises
    + STOP_LEAD_NS)
ADAPTER_FINISH_NS = 2000.0
# A record built this shortly before a core reset may still be in the record
# crossing, so whether it committed is not known from the probe.
COMMIT_NS = 10000.0
# The SDRAM domain's count of a core reset arrives after the crossing's release.
DROP_REPORT_NS = 5000.0
STATE_IN_SYNC = 6

TTS_READY, TTS_WARNING, TTS_BUSY, TTS_OUT_OF_SYNC, TTS_ERROR = 0b1000, 0b0001, 0b0100, 0b0010, 0b1100
TTS_AT_LEAST_BUSY = (TTS_BUSY, TTS_OUT_OF_SYNC, TTS_ERROR, 0)
TTS_PRIORITY_NAMES = {TTS_READY: "READY", TTS_WARNING: "WARNING", TTS_BUSY: "BUSY",
                      TTS_OUT_OF_SYNC: "OUT_OF_SYNC", TTS_ERROR: "ERROR", 0: "DISCONNECTED"}
TTS_NAMES = {"READY": TTS_READY, "WARNING": TTS_WARNING, "BUSY": TTS_BUSY,
             "OUT_OF_SYNC": TTS_OUT_OF_SYNC, "ERROR": TTS_ERROR, "DISCONNECTED": 0}

CONFIG_REGISTERS = {REG_TRIGGER_ENABLE: "enable", REG_TRIGGER_LANES: "lanes",
                    REG_PRE_TRIGGER: "pre", REG_POST_TRIGGER: "post", REG_RAW_EVERY: "raw_every",
                    REG_OS_MATCH_VALUE: "os_value", REG_OS_MATCH_MASK: "os_mask",
                    REG_SKP_LANES: "skp_lanes"}
CONFIG_DEFAULTS = {"enable": 0, "lanes": TRIGGER_LANES_RESET, "pre": PRE_TRIGGER_RESET,
                   "post": POST_TRIGGER_RESET, "raw_every": 0, "os_value": 0, "os_mask": 0,
                   "skp_lanes": SKP_LANES_RESET}
CONFIG_MASKS = {"enable": 0x3F, "lanes": 0xFFFF, "pre": 0x7FF, "post": 0x7FF, "raw_every": 0xFF,
                "os_value": 0xFFFFFFFF, "os_mask": 0xFFFFFFFF, "skp_lanes": 0xFFFF}
HEADER_FIELDS = (("type word", "trigger number", "source and truncation", "trigger entry index",
                  "timestamp low", "timestamp high", "lanes", "payload length", "P", "Q'",
                  "header length", "output-word count at the stamp table")
                 + tuple("SKP stamp of lane %d" % lane for lane in range(NUM_LANES)))
COUNTER_NAMES = ("TRIGGER_NUMBER", "TRIGGERS_REJ", "RECORDS_BUILT", "RECORDS_READ",
                 "SLOTS_IN_USE", "RECORDS_DROP", "TRACE_STATUS")


def check_records(checker):
    RecordCheck(checker).run()


def in_sdram_race(received, start):
    """A record's last word taken at the pins close enough to an SDRAM reset at start
    that the specification lets it count as dropped."""
    return start - SDRAM_RACE_NS <= received < start + ADAPTER_FINISH_NS


def drop_bounds(windows, core_resets, sdram_resets, time):
    """Least and most RECORDS_DROP at a time by the specification's reset rules.

    windows holds (reservation, built, received) per accepted trigger: the time of
    its slot reservation, of its BUILT pulse or None, and of the last word of its
    record at the pins or None. core_resets holds (start, release) pairs.
    """
    resets = sorted([(start, "core", release) for start, release in core_resets]
                    + [(start, "sdram", None) for start in sdram_resets])
    settled = set()
    least = most = 0
    for start, kind, release in resets:
        if start > time:
            break
        if kind == "core":
            sure = maybe = 0
            for index, (reserved, built, received) in enumerate(windows):
                if index in settled or reserved >= start:
                    continue
                if received is not None and received < start:
                    settled.add(index)
                elif built is None or built >= start:
                    settled.add(index)
                    if reserved >= start - CORE_RACE_NS:
                        maybe += 1
                    else:
                        sure += 1
                elif received is None and built >= start - COMMIT_NS:
                    maybe += 1
            least = 0 if time < release + DROP_REPORT_NS else sure
            most = sure + maybe
            continue
        for index, (reserved, built, received) in enumerate(windows):
            if index in settled or reserved >= start:
                continue
            settled.add(index)
            if received is None:
                least += 1
                most += 1
            elif in_sdram_race(received, start):
                most += 1
    return least, most


class Window:
    """One accepted trigger and what the checker knows of its window."""

    def __init__(self, event, ordinal, since_raw):
        self.event = event
        self.number = ordinal
        self.since_raw = since_raw
        self.refill = None
        self.armed = None
        self.raw = False
        self.config = None
        self.record = None
        self.dropped = False
        self.span = None
        self.trigger_line = None
        self.closed = False


def trigger_write_take(event_time, take_times):
    """Take time of the TRIGGER write that raised a register trigger at event_time, or None.
    The write is timed from its take at the pins, because its answer may wait behind a
    record chunk."""
    near = [time for time in take_times if time is not None
            and TAKE_TO_EVENT_NS[0] <= event_time - time <= TAKE_TO_EVENT_NS[1]]
    return max(near) if near else None


def stamps_across_wrap(words):
    """Whether a valid stamp of the record lies before a wrap of the 16-bit index
    that the table's last output word has passed."""
    if len(words) < rec.HEADER_WORDS:
        return False
    last = (words[11] - 1) & 0xFFFFFFFF
    for word in words[rec.STAMP_TABLE_WORD:rec.HEADER_WORDS]:
        age, _, _, valid = stamp_fields(word)
        if valid and stamped_index(age, words[11]) >> 16 != last >> 16:
            return True
    return False


class RecordCheck:
    def __init__(self, checker):
        self.checker = checker
        self.results = checker.results
        self.expect = checker.expect
        self.params = checker.params
        self.writes = self.expect.get("trace_writes", [])
        self.timestamp_offsets = {}
        self.skp_seen = {}
        self.stamp_changes = []
        self.stamp_unknown = []
        self.stamp_history = None
        self.drop_windows = None
        self.takes = None

    def record(self, ok, name, detail=""):
        return self.results.record(ok, name, detail)

    def take_times(self):
        """Command number to the time its last word was taken at the pins, from trace.log."""
        if self.takes is None:
            trace = self.checker.trace
            if trace is None:
                try:
                    trace = parse_trace_log(self.checker.path("trace.log"))
                except LogError as error:
                    self.record(False, "trace.log readable for the TRIGGER writes", str(error))
                    self.takes = {}
                    return self.takes
            self.takes = {command - self.checker.base: time for time, command in trace.taken}
        return self.takes

    # ------------------------------------------------------------------------
    # Inputs
    # ------------------------------------------------------------------------
    def load(self):
        checker = self.checker
        self.stream = self.probe = self.raw = None
        for name, parser, attribute in (("records.log", parse_records_log, "stream"),
                                        ("trace_probe.log", parse_probe_log, "probe"),
                                        ("raw.log", parse_raw_log, "raw")):
            try:
                setattr(self, attribute, parser(checker.path(name)))
            except LogError as error:
                self.record(False, "%s readable" % name, str(error))
        return self.stream is not None and self.probe is not None and self.raw is not None

    def run(self):
        if not self.load():
            return
        self.check_tts_samples()
        if not self.writes:
            self.record(not self.stream.records and not self.stream.discarded
                        and not self.probe.triggers,
                        "no records or triggers without a trace configuration",
                        "%d records, %d triggers" % (len(self.stream.records),
                                                     len(self.probe.triggers)))
            return
        self.record(self.probe.present, "trace unit probed in this build",
                    "" if self.probe.present else "the simulator was built without the trace unit")
        self.prepare()
        self.walk_stamps()
        self.build_windows()
        self.match_records()
        for index, window in enumerate(self.windows):
            if window.record is not None:
                self.check_record(index, window)
        self.check_disjoint_windows()
        self.check_backlog_records()
        self.check_counts()
        self.check_raw_skp_sets()
        self.check_skp_triggers()
        self.check_stream()
        if self.params.get("tts_follows_trace", True):
            self.check_tts()
        if self.params.get("tts_priority", True):
            self.check_tts_priority()
        self.check_counter_reads()

    # ------------------------------------------------------------------------
    # Timelines
    # ------------------------------------------------------------------------
    def prepare(self):
        probe = self.probe
        self.core_resets = [time for time, value in probe.resets["core"] if value]
        self.sdram_resets = [time for time, value in probe.resets["sdram"] if value]
        self.resync_rises = [time for time, value in probe.resync if value]
        self.run_rises = [time for time, value in probe.run if value]
        self.trace_times = [time for time, _, _, _ in probe.trace]
        self.slot_times = [time for time, _ in probe.slots]
        self.line_times = ([line.time for line in self.checker.aligned]
                           if self.checker.aligned is not None else [])
        self.config_writes = []
        for write in self.writes:
            time = self.checker.command_time(write["cmd"]) if self.checker.host else None
            if time is not None:
                self.config_writes.append((time, write["addr"], write["value"]))
        self.config_writes.sort()

        anchors = [(trigger.time, trigger.cycles) for trigger in probe.triggers]
        anchors += [(line.time, line.cycles) for line in self.raw[::64]]
        anchors.sort()
        self.anchor_times = [time for time, _ in anchors]
        self.anchors = anchors

    def trace_at(self, time):
        """State, raw and busy in effect just before an edge at time."""
        index = bisect_left(self.trace_times, time) - 1
        if index < 0:
            return STATE_IDLE, 0, 0
        return self.probe.trace[index][1:]

    def slots_at(self, time):
        index = bisect_left(self.slot_times, time) - 1
        return self.probe.slots[index][1] if index >= 0 else 0

    def config_at(self, time):
        resets = [reset for reset in self.core_resets if reset <= time]
        since = resets[-1] if resets else -1.0
        config = dict(CONFIG_DEFAULTS)
        for write_time, address, value in self.config_writes:
            if since < write_time <= time and address in CONFIG_REGISTERS:
                name = CONFIG_REGISTERS[address]
                config[name] = value & CONFIG_MASKS[name]
        return config

    def cycles_at(self, time):
        if not self.anchors:
            return None
        index = bisect_left(self.anchor_times, time)
        candidates = [self.anchors[i] for i in (index - 1, index) if 0 <= i < len(self.anchors)]
        anchor_time, anchor_cycles = min(candidates, key=lambda anchor: abs(anchor[0] - time))
        return anchor_cycles + int(round((time - anchor_time) / CORE_NS))

    def restart_before(self, time):
        """Last restart of numbering before time and whether it was a resync."""
        points = [(reset, False) for reset in self.core_resets if reset < time]
        points += [(rise, True) for rise in self.resync_rises if rise < time]
        return max(points) if points else (-1.0, False)

    def output_base(self, time):
        """Aligned line index of output word 0 in effect at time."""
        points = [rise for rise in self.run_rises if rise < time]
        points += [point for point in self.core_resets + self.resync_rises if point < time]
        start = max(points) if points else -1.0
        resync = bool(self.resync_rises) and start in self.resync_rises
        return bisect_right(self.line_times, start), resync

    # ------------------------------------------------------------------------
    # Triggers and windows
    # ------------------------------------------------------------------------
    def pulse_lag(self):
        """Core cycles between the acceptance edge and the probed pulses.

        The ports leave open whether trigger_event and slot_reserve come in
        the deciding cycle or one cycle later, so the lag that puts every
        accepted trigger in ARMED is taken.
        """
        accepted = [trigger.time for trigger in self.probe.triggers
                    if trigger.event and trigger.accepted]
        for lag in (0, 1):
            if all(self.trace_at(time - lag * CORE_NS)[0] == STATE_ARMED for time in accepted):
                return lag
        return 0

    def build_windows(self):
        probe = self.probe
        self.lag_ns = self.pulse_lag() * CORE_NS
        self.windows = []
        self.rejected = []
        ordinal = 0
        since_raw = 0
        epoch_start = -1.0
        resets_seen = 0
        previous_number = None
        orphans = []
        gaps = []
        for trigger in probe.triggers:
            if not trigger.event:
                orphans.append(trigger.time)
                continue
            start, _ = self.restart_before(trigger.time)
            if start != epoch_start:
                epoch_start = start
                ordinal = 0
                previous_number = None
            # RAW_EVERY counts accepted triggers since the last raw window or core reset.
            resets = bisect_left(self.core_resets, trigger.time)
            if resets != resets_seen:
                resets_seen = resets
                since_raw = 0
            ordinal += 1
            if previous_number is not None and trigger.number != (previous_number + 1) & 0xFFFFFFFF:
                gaps.append(trigger.time)
            previous_number = trigger.number
            state, raw, _ = self.trace_at(trigger.time - self.lag_ns)
            if trigger.accepted:
                window = Window(trigger, ordinal, since_raw)
                window.state = state
                window.raw = bool(raw)
                self._locate_window(window)
                self.windows.append(window)
                every = window.config["raw_every"]
                window.predicted_raw = bool(every) and since_raw >= every - 1
                since_raw = 0 if window.predicted_raw else since_raw + 1
            else:
                self.rejected.append((trigger, state, raw))
        self.record(not orphans, "every slot reservation comes with a trigger",
                    "reservations without a trigger at %s ns" % orphans[:3] if orphans else
                    "%d triggers, %d accepted" % (len(self.windows) + len(self.rejected),
                                                  len(self.windows)))
        self.record(not gaps, "TRIGGER_NUMBER steps by one per trigger",
                    "jumps at %s ns" % gaps[:3] if gaps else "")

        wrong_state = [window.event.time for window in self.windows if window.state != STATE_ARMED]
        self.record(not wrong_state, "triggers accepted only in ARMED",
                    "accepted outside ARMED at %s ns" % wrong_state[:3] if wrong_state else
                    "trigger pulses %d cycles after the decision" % (self.lag_ns / CORE_NS))
        idle = [trigger.time for trigger, state, _ in self.rejected if state == STATE_IDLE]
        self.record(not idle, "no trigger counted while the trace is idle",
                    "triggers in IDLE at %s ns" % idle[:3] if idle else "")
        refused = []
        for trigger, state, raw in self.rejected:
            if state == STATE_ARMED and self.slots_at(trigger.time - self.lag_ns) >= self.slots_needed(
                    bool(raw), self.config_at(trigger.time)):
                refused.append(trigger.time)
        self.record(not refused, "triggers rejected only while busy or short of slots",
                    "rejected in ARMED with free slots at %s ns" % refused[:3] if refused else
                    "%d rejected" % len(self.rejected))

        wrong_source = []
        for window in self.windows:
            predicted = window.predicted_raw
            if predicted != window.raw:
                wrong_source.append("trigger %d %s, expected %s"
                                    % (window.number, "raw" if window.raw else "aligned",
                                       "raw" if predicted else "aligned"))
        self.record(not wrong_source, "raw windows on every RAW_EVERY-th accepted trigger",
                    "; ".join(wrong_source[:3]) if wrong_source else
                    "%d raw of %d" % (sum(window.raw for window in self.windows),
                                      len(self.windows)))

    @staticmethod
    def _reset_between(resets, start, end):
        return any(start < reset < end for reset in resets)

    def _locate_window(self, window):
        time = window.event.time - self.lag_ns
        refill = armed = None
        for change_time, state, _, _ in self.probe.trace:
            if change_time >= time:
                break
            if state == STATE_REFILL:
                refill = change_time
                armed = None
            elif state == STATE_ARMED:
                armed = change_time
        window.refill = refill
        window.armed = armed
        window.config = self.config_at(refill if refill is not None else time)
        window.rejected_armed = sum(1 for trigger, state, _ in self.rejected
                                    if state == STATE_ARMED and armed is not None
                                    and armed < trigger.time - self.lag_ns < time)

    def window_lengths(self, raw, config):
        cap = rec.RAW_ENTRY_CAP if raw else rec.ALIGNED_PAYLOAD_CAP
        pre = min(config["pre"], cap - 1)
        post = min(config["post"], cap - 1 - pre)
        return pre, post, post < config["post"]

    def slots_needed(self, raw, config):
        if not raw:
            return 1
        pre, post, _ = self.window_lengths(True, config)
        words = rec.HEADER_WORDS + rec.RAW_WORDS_PER_ENTRY * (pre + 1 + post) + rec.TRAILER_WORDS
        return -(-words // rec.SLOT_WORDS)

    # ------------------------------------------------------------------------
    # Records against windows
    # ------------------------------------------------------------------------
    def match_records(self):
        records = self.stream.records
        position = 0
        self.unmatched = []
        end = max(self.probe.last_time, self.checker.log_end())
        for window in self.windows:
            while position < len(records) and records[position].time < window.event.time:
                self.unmatched.append(records[position])
                position += 1
            candidate = records[position] if position < len(records) else None
            until = candidate.time if candidate is not None else end
            reset = (self._reset_between(self.core_resets, window.event.time, until)
                     or self._reset_between(self.sdram_resets, window.event.time, until))
            if candidate is not None and (not reset or self.same_trigger(candidate, window)):
                window.record = candidate
                position += 1
            elif reset:
                window.dropped = True
        self.unmatched.extend(records[position:])

    @staticmethod
    def same_trigger(record, window):
        """A record after a reset belongs to the window only with its number and time."""
        words = record.words
        if len(words) < rec.HEADER_WORDS:
            return False
        timestamp = words[4] | words[5] << 32
        return (words[1] == window.number
                and abs(timestamp - window.event.cycles) <= MATCH_CYCLES)

    def check_record(self, index, window):
        record = window.record
        name = "record %d (trigger %d, %s)" % (index, window.number,
                                                "raw" if window.raw else "aligned")
        data = rec.pack(record.words)
        try:
            parsed = rec.parse_record(data)
            self.record(True, "%s framing and CRC" % name,
                        "%d words, CRC %08x" % (len(record.words), record.words[-1]))
        except ValueError as error:
            self.record(False, "%s framing and CRC" % name, str(error))
            # A bad CRC alone still lets the compare below point at the word.
            if "CRC" not in str(error):
                return
            parsed = rec.parse_record(rec.pack(record.words[:-1]
                                               + [rec.crc32(data[:-4])]))

        problems = []
        if parsed["version"] != rec.FORMAT_VERSION:
            problems.append("version %d" % parsed["version"])
        expected_type = rec.TYPE_RAW if window.raw else rec.TYPE_ALIGNED
        if parsed["type"] != expected_type:
            problems.append("type %d, expected %d" % (parsed["type"], expected_type))
        if parsed["trigger_number"] != window.number:
            problems.append("trigger number %d, expected %d" % (parsed["trigger_number"],
                                                                window.number))
        source = parsed["trigger_source"]
        enabled = window.config["enable"]
        if not 1 <= source <= rec.SOURCE_SKP_LENGTH or not enabled >> (source - 1) & 1:
            problems.append("source %d not enabled (TRIGGER_ENABLE %02x)" % (source, enabled))
        pre, post, truncated = self.window_lengths(window.raw, window.config)
        if (parsed["pre_trigger"], parsed["post_trigger"]) != (pre, post):
            problems.append("P %d Q' %d, expected %d and %d" % (parsed["pre_trigger"],
                                                                parsed["post_trigger"], pre, post))
        if parsed["truncated"] != truncated:
            problems.append("truncation flag %d, expected %d" % (parsed["truncated"], truncated))
        lanes = sum(1 << lane for lane in self.checker.lanes)
        if parsed["enabled"] != lanes:
            problems.append("lanes enabled %04x, expected %04x" % (parsed["enabled"], lanes))
        self.record(not problems, "%s header" % name,
                    "; ".join(problems) if problems else
                    "source %s, P %d, Q' %d%s" % (SOURCE_NAMES.get(source, source), pre, post,
                                                  ", truncated" if truncated else ""))

        if window.raw:
            predicted, notes = self.predict_raw(window, parsed, name)
        else:
            predicted, notes = self.predict_aligned(window, parsed, name)
        if predicted is None:
            self.record(False, "%s matches the model byte for byte" % name, notes)
            return
        self.compare(name, predicted, record.words, window.raw, notes)

    def compare(self, name, predicted, words, raw, notes):
        if predicted == words:
            self.record(True, "%s matches the model byte for byte" % name,
                        "%d words, CRC %08x%s" % (len(words), words[-1],
                                                  ", " + notes if notes else ""))
            return
        self.record(False, "%s matches the model byte for byte" % name,
                    self.describe_difference(predicted, words, raw))

    @staticmethod
    def describe_difference(predicted, words, raw):
        if len(predicted) != len(words):
            return "%d words, model %d" % (len(words), len(predicted))
        differ = [index for index, (a, b) in enumerate(zip(predicted, words)) if a != b]
        first = differ[0]
        if rec.STAMP_TABLE_WORD <= first < rec.HEADER_WORDS:
            where = "header word %d (%s)" % (first, HEADER_FIELDS[first])
            fields = []
            for value in (words[first], predicted[first]):
                low, length, changed, valid = stamp_fields(value)
                fields.append("age %d (output word %d), %d words%s" % (low, stamped_index(low, words[11]),
                                                                        length,
                                                              ", changed" if changed else "")
                              if valid else "not valid")
            return "%d words differ, first %s: %08x (%s), model %08x (%s)" % (
                len(differ), where, words[first], fields[0], predicted[first], fields[1])
        if first < rec.HEADER_WORDS:
            where = "header word %d (%s)" % (first, HEADER_FIELDS[first])
        elif first == len(words) - 1:
            where = "CRC"
        else:
            size = rec.RAW_WORDS_PER_ENTRY if raw else rec.ALIGNED_WORDS_PER_OUTPUT
            entry, offset = divmod(first - rec.HEADER_WORDS, size)
            part = ("lane %d" % offset if offset < NUM_LANES else
                    ("tags", "mismatch and cycle data" if not raw else "SKP and HDR_ERR",
                     "pop and cycle data", "zero word")[offset - NUM_LANES])
            where = "entry %d %s" % (entry, part)
        return "%d words differ, first %s: %08x, model %08x" % (len(differ), where,
                                                               words[first], predicted[first])

    # ------------------------------------------------------------------------
    # Aligned prediction
    # ------------------------------------------------------------------------
    def model_word(self, lane, index):
        matched = self.checker.matched[lane][index]
        if matched >= 0:
            return self.checker.contents[lane].words[matched], True
        return self.checker.aligned[index].words[lane], False

    def line_lanes(self, index):
        """Model words and mismatch bits of one output word, zero for lanes not in sync."""
        line = self.checker.aligned[index]
        words = [0] * NUM_LANES
        mismatch = 0
        unverified = 0
        for lane in range(NUM_LANES):
            if not line.mask >> lane & 1:
                continue
            word, verified = self.model_word(lane, index)
            unverified += not verified
            words[lane] = word
            if compare(word, self.checker.patterns[lane].word36(line.gen))[1]:
                mismatch |= 1 << lane
        return words, mismatch, unverified

    def qualifies(self, index, config):
        """Word-trigger source that the output word fires, lowest code first."""
        line = self.checker.aligned[index]
        enable = config["enable"]
        selected = line.mask & config["lanes"]
        if selected and enable & 0b10100:
            words, mismatch, _ = self.line_lanes(index)
            if enable >> 2 & 1 and mismatch & selected:
                return rec.SOURCE_MISMATCH
            if enable >> 4 & 1:
                for lane in range(NUM_LANES):
                    word = words[lane]
                    if (selected >> lane & 1 and word & TAG_BLOCK_START and word & TAG_OS
                            and not (word ^ config["os_value"]) & config["os_mask"] & DATA_MASK):
                        return rec.SOURCE_ORDERED_SET
        if (enable & ENABLE_SKP_LENGTH and index < len(self.stamp_changes)
                and self.stamp_changes[index] & config["skp_lanes"]):
            return rec.SOURCE_SKP_LENGTH
        return None

    def first_word_trigger(self, window):
        """Output word of the first word trigger after the window was armed."""
        config = window.config
        if not config["enable"] & (0b10100 | ENABLE_SKP_LENGTH) or window.armed is None:
            return None
        skip = window.rejected_armed
        for index in range(bisect_right(self.line_times, window.armed), len(self.line_times)):
            if self.qualifies(index, config) is not None:
                if skip == 0:
                    return index
                skip -= 1
        return None

    def predict_aligned(self, window, parsed, name):
        checker = self.checker
        if checker.aligned is None or not hasattr(checker, "matched"):
            return None, "aligned.log not available"
        lines = checker.aligned
        config = window.config
        pre, post, truncated = self.window_lengths(False, config)
        source = parsed["trigger_source"]
        event = window.event
        base, after_resync = self.output_base(event.time)
        word_line = self.first_word_trigger(window)

        if source in WORD_SOURCES:
            trigger_line = word_line
            if trigger_line is None:
                return None, "no output word fires a %s trigger after ARMED" % SOURCE_NAMES[source]
            predicted_source = self.qualifies(trigger_line, config)
            delay = event.time - lines[trigger_line].time
            self.record(predicted_source == source
                        and WORD_TO_EVENT_NS[0] <= delay <= WORD_TO_EVENT_NS[1],
                        "%s trigger word" % name,
                        "output word at %.0f ns, source %s, trigger seen %.0f ns later"
                        % (lines[trigger_line].time, SOURCE_NAMES.get(predicted_source), delay))
            index = trigger_line - base
            tolerance = RESYNC_INDEX_LIMIT if after_resync else 0
            if abs(parsed["trigger_index"] - index) > tolerance:
                return None, ("trigger entry index %d, model %d" % (parsed["trigger_index"], index))
            index = parsed["trigger_index"]
            written, problem = self.entries_before_close(trigger_line + 1, post,
                                                         lines[trigger_line].time)
            written = written + 1 if written is not None else None
        else:
            index = parsed["trigger_index"]
            trigger_line = base + index
            if not 0 <= trigger_line <= len(lines):
                return None, "trigger entry index %d outside the output words" % index
            written, problem = self.entries_before_close(trigger_line, post + 1, event.time)
            if written:
                self.check_asynchronous(window, source, lines[trigger_line].time, name)
            elif written == 0:
                self.check_index_at_close(window, trigger_line, base, name)
            if word_line is not None and word_line < trigger_line - ENTRY_LINES_AFTER_EVENT:
                return None, ("a %s trigger at %.0f ns comes before the %s trigger entry"
                              % (SOURCE_NAMES[self.qualifies(word_line, config)],
                                 lines[word_line].time, SOURCE_NAMES.get(source, source)))
        if written is None:
            return None, problem

        first, last = trigger_line - pre, trigger_line + written - 1
        if first < 0:
            return None, "window of output words %d..%d outside aligned.log" % (first, last)
        window.closed = written < post + 1
        if window.closed:
            self.check_close_time(window, name)
        if last >= first:
            window.span = (first, last)
        window.trigger_line = trigger_line
        if pre:
            fresh = window.refill is None or lines[first].time > window.refill
            self.record(fresh, "%s window holds only fresh entries" % name,
                        "first entry %.0f ns, refill from %s ns" % (lines[first].time,
                                                                   window.refill))

        outputs = []
        unverified = 0
        for line_index in range(first, last + 1):
            words, mismatch, missing = self.line_lanes(line_index)
            unverified += missing
            outputs.append(rec.OutputWord(words, mismatch, trigger=line_index == trigger_line))
        timestamp = parsed["timestamp"]
        if written:
            self.check_timestamp("aligned", timestamp, lines[trigger_line].time, name)
            in_sync = lines[trigger_line].mask
            # The stamps count from the restart that word 3 counts from, which the
            # device's output words fix as they do for word 3.
            restart = trigger_line - index
            if restart < 0:
                return None, "trigger entry index %d before the first output word" % index
            stamps, unknown = self.table_at(restart, trigger_line, in_sync)
            if stamps is None:
                return None, ("SKP stamps of lanes %s not known, their words are not matched "
                              "to the model" % unknown)
            table_count = index + 1
        else:
            # Without a trigger entry the header holds the cycle of the acceptance.
            self.check_timestamp("aligned, closed before the trigger entry", timestamp,
                                 event.time, name)
            in_sync = 0
            stamps = None
            table_count = index
        lanes = sum(1 << lane for lane in checker.lanes)
        words = rec.aligned_record(outputs, window.number, source, index, timestamp,
                                   in_sync, lanes, pre, post, truncated, window.closed,
                                   table_count, stamps)
        notes = []
        if window.closed:
            notes.append("closed after %d of %d entries from the trigger entry"
                         % (written, post + 1))
        if unverified:
            notes.append("%d lane words not matched to the model" % unverified)
        return words, ", ".join(notes)

    def entries_before_close(self, first_line, count, start):
        """How many of count entries from output word first_line are written before the
        window closes, the previous entry or the acceptance being at time start."""
        lines = self.checker.aligned
        bound = WINDOW_QUIET_CYCLES * CORE_NS
        end = max(self.probe.last_time, self.checker.log_end())
        previous = start
        for written in range(count):
            line = first_line + written
            time = lines[line].time if line < len(lines) else end
            gap = time - previous
            if gap > bound + QUIET_MARGIN_NS:
                self.last_entry_time = previous
                return written, None
            if gap >= bound - QUIET_MARGIN_NS:
                return None, ("output word %d comes %.0f ns after the previous entry, too close "
                              "to the quiet bound of %d cycles to decide"
                              % (line, gap, WINDOW_QUIET_CYCLES))
            if line >= len(lines):
                return None, "the window is still open at the end of aligned.log"
            previous = time
        return count, None

    def check_close_time(self, window, name):
        """A closed window enters DRAIN the quiet bound after its last entry or its
        acceptance."""
        drains = [time for time, state, _, _ in self.probe.trace
                  if state == STATE_DRAIN and time > window.event.time - self.lag_ns]
        quiet = drains[0] - self.last_entry_time if drains else None
        self.record(quiet is not None
                    and abs(quiet - WINDOW_QUIET_CYCLES * CORE_NS) <= QUIET_MARGIN_NS,
                    "%s closes the quiet bound after its last entry" % name,
                    "DRAIN %.0f ns after the last entry or the acceptance" % quiet
                    if quiet is not None else "no DRAIN after the acceptance")

    def check_index_at_close(self, window, trigger_line, base, name):
        """A window closed before its trigger entry gives the index that entry would have
        had: the output words from RUN or resync up to the acceptance."""
        times = self.line_times
        event = window.event.time
        low = bisect_right(times, event - EVENT_SLACK_NS)
        high = bisect_right(times, event + EVENT_SLACK_NS)
        self.record(low <= trigger_line <= high, "%s trigger entry index at the close" % name,
                    "%d, model %d output words before the acceptance"
                    % (trigger_line - base, low - base))

    def check_asynchronous(self, window, source, entry_time, name):
        """Trigger entry of an external, register or out-of-sync trigger."""
        event = window.event
        after = [time for time in self.line_times[bisect_left(self.line_times,
                                                               event.time - EVENT_SLACK_NS):]
                 if time < entry_time]
        ok = entry_time >= event.time - EVENT_SLACK_NS and len(after) <= ENTRY_LINES_AFTER_EVENT
        detail = "entry at %.0f ns, trigger seen at %.0f ns" % (entry_time, event.time)
        if source == rec.SOURCE_EXTERNAL:
            rises = [time for time, value in self.probe.pins["trig"]
                     if value and time <= event.time]
            delay = event.time - rises[-1] if rises else None
            ok = ok and delay is not None and PIN_TO_EVENT_NS[0] <= delay <= PIN_TO_EVENT_NS[1]
            detail += ", %s ns after the trig_in edge" % ("%.0f" % delay if rises else "no edge")
        elif source == rec.SOURCE_REGISTER:
            takes = self.take_times()
            commands = [write["cmd"] for write in self.writes
                        if write["addr"] == REG_TRACE_CONTROL and write["value"] & TRACE_TRIGGER]
            taken = trigger_write_take(event.time, [takes.get(command) for command in commands])
            ok = ok and taken is not None
            detail += ", %s" % ("%.0f ns after the TRIGGER write was taken" % (event.time - taken)
                                if taken is not None else "no TRIGGER write taken just before")
        elif source == rec.SOURCE_OUT_OF_SYNC:
            leaves = []
            for lane in self.checker.lanes:
                if not window.config["lanes"] >> lane & 1:
                    continue
                previous = 0
                for time, state in self.checker.events.lane[lane]:
                    if previous == STATE_IN_SYNC and state != STATE_IN_SYNC:
                        leaves.append(time)
                    previous = state
            delays = [event.time - time for time in leaves
                      if LEAVE_TO_EVENT_NS[0] <= event.time - time <= LEAVE_TO_EVENT_NS[1]]
            ok = ok and bool(delays)
            detail += ", %s" % ("%.0f ns after a lane left IN_SYNC" % min(delays) if delays
                                else "no selected lane left IN_SYNC just before")
        self.record(ok, "%s trigger entry" % name, detail)

    def check_timestamp(self, kind, timestamp, entry_time, name):
        cycles = self.cycles_at(entry_time)
        if cycles is None:
            self.record(False, "%s timestamp" % name, "no cycle counter samples")
            return
        offset = timestamp - cycles
        first = self.timestamp_offsets.setdefault(kind, offset)
        self.record(abs(offset) <= TIMESTAMP_OFFSET_LIMIT and offset == first,
                    "%s timestamp" % name,
                    "%d cycles from the counter at the entry, first %s record %d"
                    % (offset, kind, first))

    # ------------------------------------------------------------------------
    # Raw prediction
    # ------------------------------------------------------------------------
    @staticmethod
    def raw_entry(line, trigger):
        """A raw entry from the probe, with the slice of a lane that did not pop zero."""
        words = [word if line.pop >> lane & 1 else 0 for lane, word in enumerate(line.words)]
        flags = (rec.CYCLE_TRIGGER if trigger else 0) | (rec.CYCLE_VALID if line.valid else 0)
        return rec.RawEntry(words, line.pop, flags)

    def predict_raw(self, window, parsed, name):
        raw = self.raw
        pre, post, truncated = self.window_lengths(True, window.config)
        payload = parsed["payload"]
        size = rec.RAW_WORDS_PER_ENTRY
        if len(payload) != size * (pre + 1 + post):
            return None, "%d payload words for a window of %d entries" % (len(payload),
                                                                         pre + 1 + post)
        flagged = [entry for entry in range(pre + 1 + post)
                   if payload[entry * size + 18] >> 16 & rec.CYCLE_TRIGGER]
        if flagged != [pre]:
            return None, "trigger flag on entries %s, expected %d" % (flagged[:4], pre)
        trigger_words = payload[pre * size:(pre + 1) * size]

        times = [line.time for line in raw]
        event = window.event.time
        low = bisect_left(times, event - 2 * EVENT_SLACK_NS)
        high = bisect_right(times, event + (ENTRY_LINES_AFTER_EVENT + 3) * CORE_NS)
        candidates = [index for index in range(low, high)
                      if rec.raw_payload([self.raw_entry(raw[index], True)]) == trigger_words]
        if not candidates:
            return None, "no raw probe entry near %.0f ns equals the trigger entry" % event
        trigger_index = min(candidates, key=lambda index: abs(times[index] - event))
        first, last = trigger_index - pre, trigger_index + post
        if first < 0 or last >= len(raw):
            return None, "raw window %d..%d outside raw.log" % (first, last)
        gaps = [index for index in range(first + 1, last + 1)
                if raw[index].cycles != raw[index - 1].cycles + 1]
        if gaps:
            return None, "raw probe entries not consecutive at %.0f ns" % raw[gaps[0]].time
        fresh = window.refill is None or raw[first].time > window.refill
        self.record(fresh, "%s window holds only fresh entries" % name,
                    "first entry %.0f ns, refill from %s ns" % (raw[first].time, window.refill))

        source = parsed["trigger_source"]
        entry_time = raw[trigger_index].time
        if source not in WORD_SOURCES:
            self.check_raw_entry(window, source, entry_time, name)
        starts = [point for point in self.run_rises + self.core_resets + self.resync_rises
                  if point < entry_time]
        start_cycles = self.cycles_at(max(starts)) if starts else None
        expected_index = (raw[trigger_index].cycles - start_cycles
                          if start_cycles is not None else None)
        self.record(expected_index is not None
                    and abs(parsed["trigger_index"] - expected_index) <= RAW_INDEX_LIMIT,
                    "%s entry index" % name,
                    "%d, %s cycles after RUN or resync" % (parsed["trigger_index"], expected_index))
        self.check_timestamp("raw", parsed["timestamp"], entry_time, name)
        self.check_raw_in_sync(parsed["in_sync"], entry_time, name)

        if source == rec.SOURCE_SKP_LENGTH:
            self.check_raw_skp_entry(window, entry_time, name)
        table = self.raw_table(entry_time, parsed)
        if table[0] is None:
            return None, table[1]
        table_count, stamps = table

        entries = [self.raw_entry(line, index == trigger_index)
                   for index, line in enumerate(raw[first:last + 1], first)]
        lanes = sum(1 << lane for lane in self.checker.lanes)
        words = rec.raw_record(entries, window.number, source, parsed["trigger_index"],
                               parsed["timestamp"], parsed["in_sync"], lanes, pre, post,
                               truncated, table_count, stamps)
        self.check_raw_streams(payload, pre + 1 + post, raw[first:last + 1], name)
        return words, ""

    def check_raw_entry(self, window, source, entry_time, name):
        event = window.event.time
        ok = event - EVENT_SLACK_NS <= entry_time <= event + (ENTRY_LINES_AFTER_EVENT + 1) * CORE_NS
        self.record(ok, "%s trigger entry" % name,
                    "entry at %.0f ns, trigger seen at %.0f ns" % (entry_time, event))

    def check_disjoint_windows(self):
        """No output word is recorded twice, which a stale pre-trigger window would do."""
        spans = sorted(window.span for window in self.windows
                       if window.record is not None and window.span is not None)
        overlaps = ["%d..%d and %d..%d" % (a + b) for a, b in zip(spans, spans[1:])
                    if b[0] <= a[1]]
        self.record(not overlaps, "no output word in two aligned records",
                    "windows %s overlap" % "; ".join(overlaps[:3]) if overlaps else
                    "%d aligned windows" % len(spans))

    def check_backlog_records(self):
        """Records that the scenario takes while the elastic buffers drain a backlog, seen
        as an output word on nearly every core cycle after the trigger entry."""
        received = [window for window in self.windows if window.record is not None]
        for index in self.params.get("backlog_records", []):
            window = received[index] if index < len(received) else None
            line = window.trigger_line if window is not None else None
            if line is None:
                self.record(False, "record %d taken while a backlog drains" % index,
                                   "no aligned record %d" % index)
                continue
            start = self.line_times[line]
            words = bisect_left(self.line_times, start + BACKLOG_CYCLES * CORE_NS) - line
            self.record(words >= BACKLOG_CYCLES - 2,
                        "record %d taken while a backlog drains" % index,
                        "%d output words in the %d core cycles from the trigger entry"
                        % (words, BACKLOG_CYCLES))

    def check_raw_in_sync(self, in_sync, time, name):
        expected = 0
        care = 0
        for lane in self.checker.lanes:
            changes = self.checker.events.lane[lane]
            state = 0
            settled = True
            for change_time, value in changes:
                if change_time <= time:
                    state = value
                if abs(change_time - time) < IN_SYNC_SETTLE_NS:
                    settled = False
            if settled:
                care |= 1 << lane
                expected |= (state == STATE_IN_SYNC) << lane
        care |= 0xFFFF & ~sum(1 << lane for lane in self.checker.lanes)
        self.record(in_sync & care == expected & care, "%s lanes in sync" % name,
                    "%04x, lane states give %04x under %04x" % (in_sync, expected, care))

    def lane_stream(self, lane):
        if not hasattr(self, "_streams"):
            self._streams = {}
        if lane not in self._streams:
            checker = self.checker
            clock = checker.clocks[group_of(lane)]
            content = lane_content(checker.bits[lane], checker.layouts[lane], clock,
                                   checker.case["lane_bits"][lane], keep_skp=True)
            times = [clock.bit_end_fs(bit) / 1e6 for bit in content.end_bits]
            self._streams[lane] = (content.words, times)
        return self._streams[lane]

    def check_raw_streams(self, payload, count, lines, name):
        """Each lane's popped words form a run of its stream before deletion."""
        size = rec.RAW_WORDS_PER_ENTRY
        problems = []
        summary = []
        for lane in self.checker.lanes:
            popped = []
            for entry in range(count):
                words = payload[entry * size:(entry + 1) * size]
                if not words[18] >> lane & 1:
                    continue
                word = (words[lane] | (words[16] >> lane & 1) << 32
                        | (words[16] >> (16 + lane) & 1) << 33
                        | (words[17] >> lane & 1) << 34 | (words[17] >> (16 + lane) & 1) << 35)
                popped.append((word, lines[entry].time))
            if not popped:
                summary.append("lane %d none" % lane)
                continue
            words, times = self.lane_stream(lane)
            first_word, first_time = popped[0]
            start = bisect_left(times, first_time - RAW_POP_MAX_NS)
            stop = bisect_right(times, first_time)
            # The most recent match wins, because an earlier pattern period can repeat
            # the same words and SKP lengths.
            found = None
            for origin in range(stop - 1, start - 1, -1):
                if origin + len(popped) > len(words):
                    continue
                if all(words[origin + step] == word for step, (word, _) in enumerate(popped)):
                    found = origin
                    break
            if found is None:
                problems.append("lane %d: %d popped words match no run of the model stream"
                                % (lane, len(popped)))
                continue
            sets = self.skp_sets([word for word, _ in popped])
            self.skp_seen.setdefault(lane, []).extend(sets)
            summary.append("lane %d %d words, SKP sets %s" % (lane, len(popped), sets))
        self.record(not problems, "%s popped words follow the model stream" % name,
                    "; ".join(problems[:3]) if problems else ", ".join(summary[:4])
                    + (" ..." if len(summary) > 4 else ""))

    @staticmethod
    def skp_sets(words):
        """Lengths in words of the SKP sets that lie whole inside a popped run."""
        lengths = []
        length = None
        for word in words:
            if word & TAG_SKP and word & TAG_BLOCK_START:
                length = 1
            elif word & TAG_SKP and length is not None:
                length += 1
            else:
                if length is not None:
                    lengths.append(length)
                length = None
        return lengths

    def check_raw_skp_sets(self):
        """SKP set lengths that the scenario needs in its raw windows."""
        for lane, lengths in sorted(self.params.get("raw_skp_sets", {}).items()):
            seen = self.skp_seen.get(int(lane), [])
            missing = [length for length in lengths if length not in seen]
            self.record(not missing, "lane %s SKP sets in raw records" % lane,
                        "%s words seen, %s expected" % (seen, lengths))

    # ------------------------------------------------------------------------
    # SKP stamps and the SKP-length trigger
    # ------------------------------------------------------------------------
    def line_flags(self, index, cuts=None):
        """Kept set length of each in-sync lane whose model word at the output word
        carries the SKP flag. A set counts only when the pop of its first word found
        the lane in the mask, and the latest such pop of the lane before the output
        word is that set's, because the next set is at least 512 words later. The
        stamp of a lane word that the model did not match is not known."""
        checker = self.checker
        line = checker.aligned[index]
        flags = {}
        for lane in range(NUM_LANES):
            if not line.mask >> lane & 1:
                continue
            matched = checker.matched[lane][index]
            if matched < 0:
                flags[lane] = None
                continue
            length = checker.contents[lane].skp_length[matched]
            if not length:
                continue
            pops = self.skp_first_times[lane]
            position = bisect_left(pops, line.time) - 1
            if position < 0:
                flags[lane] = None
            elif self.probe.skp_first[lane][position][1]:
                flags[lane] = length
            elif cuts is not None:
                cuts.append((line.time, lane))
        return flags

    def walk_stamps(self):
        """Flags and changes of every output word. The references carry across an
        index restart, and a core reset clears them through the lanes leaving sync."""
        checker = self.checker
        if checker.aligned is None or not hasattr(checker, "matched") or self.probe is None:
            return
        self.skp_first_times = [[time for time, _ in pops] for pops in self.probe.skp_first]
        history = StampHistory()
        cuts = []
        for index, line in enumerate(checker.aligned):
            history.step(line.mask, self.line_flags(index, cuts))
        # Sets whose first word was drained before a join, at an in-sync lane word
        self.record(True, "SKP sets cut at a join and not stamped",
                    "%d, %s" % (len(cuts), ", ".join("lane %d at %.0f ns" % (lane, time)
                                                     for time, lane in cuts[:6]))
                    if cuts else "none reached")
        self.stamp_history = history
        self.stamp_changes = history.changes
        self.stamp_unknown = history.unknown

    def table_at(self, restart, last, in_sync):
        """Stamp words at output word last, the index restarting at output word restart."""
        if self.stamp_history is None:
            return None, "no SKP stamp history"
        return self.stamp_history.table_at(restart, last, in_sync)

    def raw_table(self, entry_time, parsed):
        """Word 11 and the stamp table of a raw record: every output word written up
        to the trigger entry's cycle, valid for the lanes of word 6."""
        upto = bisect_right(self.line_times, entry_time)
        base, after_resync = self.output_base(entry_time)
        count = upto - base
        # Word 6 comes from the device here, and is judged against the lane states
        # on its own line. After a resync the device's own count fixes the restart.
        if after_resync and abs(parsed["table_count"] - count) <= RESYNC_INDEX_LIMIT:
            count = parsed["table_count"]
            base = upto - count
        if base < 0:
            return None, "output-word count %d before the first output word" % count
        if not count:
            return 0, [0] * NUM_LANES
        stamps, unknown = self.table_at(base, upto - 1, parsed["in_sync"])
        if stamps is None:
            return None, ("SKP stamps of lanes %s not known, their words are not matched to "
                          "the model" % unknown)
        return count, stamps

    def check_raw_skp_entry(self, window, entry_time, name):
        """A raw SKP-length trigger entry is the cycle of a changed output word."""
        position = bisect_left(self.line_times, entry_time)
        at_entry = position < len(self.line_times) and self.line_times[position] == entry_time
        source = self.qualifies(position, window.config) if at_entry else None
        self.record(source == rec.SOURCE_SKP_LENGTH, "%s trigger entry" % name,
                    "entry at %.0f ns %s" % (entry_time,
                                             "has no output word" if not at_entry else
                                             "fires source %s in the model"
                                             % SOURCE_NAMES.get(source, source)))

    def arm_steps(self):
        steps = [(time, 0) for time in self.core_resets]
        steps += [(time, value & TRACE_ARM) for time, address, value in self.config_writes
                  if address == REG_TRACE_CONTROL]
        return sorted(steps)

    def refill_config(self, time):
        """Trace configuration latched at the last re-arm before time."""
        refill = None
        for change_time, state, _, _ in self.probe.trace:
            if change_time >= time:
                break
            if state == STATE_REFILL:
                refill = change_time
        return self.config_at(refill if refill is not None else time)

    def check_skp_triggers(self):
        """Every SKP-length change of a watched lane while ARM is set gives one trigger
        at its output word, and no trigger comes without an output word that fires
        an enabled word source where no asynchronous source is enabled."""
        lines = self.checker.aligned
        if not self.stamp_changes:
            if any(config_value & ENABLE_SKP_LENGTH for _, address, config_value
                   in self.config_writes if address == REG_TRIGGER_ENABLE):
                self.record(False, "SKP-length triggers at the model's changes",
                            "no output words matched to the model")
            return
        enabled = [time for time, address, value in self.config_writes
                   if address == REG_TRIGGER_ENABLE and value & ENABLE_SKP_LENGTH]
        changes = sum(1 for mask in self.stamp_changes if mask)
        if not enabled:
            return
        arm = self.arm_steps()
        events = sorted(trigger.time for trigger in self.probe.triggers if trigger.event)
        low, high = WORD_TO_EVENT_NS

        # Expected triggers, leaving out words whose ARM or IDLE state is not settled
        expected = []
        unsettled = 0
        for index, mask in enumerate(self.stamp_changes):
            if not mask:
                continue
            time = lines[index].time
            config = self.refill_config(time)
            if not config["enable"] & ENABLE_SKP_LENGTH or not mask & config["skp_lanes"]:
                continue
            states = {self.trace_at(time + offset)[0] == STATE_IDLE for offset in (low, high)}
            # A TRACE_CONTROL write acts before its acknowledge, by less than a read window.
            arms = {self.value_at(arm, time + offset, 0) for offset in (low, READ_WINDOW_NS)}
            if len(states) > 1 or len(arms) > 1:
                unsettled += 1
                continue
            if states == {False} and arms == {TRACE_ARM}:
                expected.append(index)

        # The pipeline from output word to trigger pulse is fixed, so one delay holds.
        delays = {}
        for index in expected:
            time = lines[index].time
            for event in events[bisect_left(events, time + low):bisect_right(events, time + high)]:
                delays[event - time] = delays.get(event - time, 0) + 1
        delay = max(delays, key=lambda value: (delays[value], -value)) if delays else None
        event_set = set(events)
        missing = [index for index in expected
                   if delay is None or lines[index].time + delay not in event_set]
        self.record(not missing, "SKP-length changes of watched lanes while armed give a trigger",
                    "%d of %d without a trigger %s ns after the output word, first output word "
                    "at %.0f ns, lanes %04x" % (len(missing), len(expected),
                                                "%.0f" % delay if delay is not None else "?",
                                                lines[missing[0]].time,
                                                self.stamp_changes[missing[0]])
                    if missing else
                    "%d changes in the model, %d while armed, triggers %s ns after the output "
                    "word, %d near an ARM or IDLE change not judged"
                    % (changes, len(expected), "%.0f" % delay if delay is not None else "-",
                       unsettled))

        # Triggers with only word sources enabled must sit on a firing output word
        judged_events = []
        for event in events:
            config = self.refill_config(event)
            if config["enable"] & ENABLE_SKP_LENGTH and not config["enable"] & ASYNC_ENABLES:
                judged_events.append((event, config))
        if delay is None:
            # Without a change to time it, the delay is taken from the other word sources.
            for event, config in judged_events:
                first = bisect_left(self.line_times, event - high)
                for index in range(first, bisect_right(self.line_times, event - low)):
                    if self.qualifies(index, config) is not None:
                        delays[event - lines[index].time] = delays.get(
                            event - lines[index].time, 0) + 1
            delay = max(delays, key=lambda value: (delays[value], -value)) if delays else None
        unexplained = []
        judged = len(judged_events)
        for event, config in judged_events:
            time = event - (delay if delay is not None else 0)
            position = bisect_left(self.line_times, time)
            if (delay is None or position >= len(lines) or self.line_times[position] != time
                    or self.qualifies(position, config) is None):
                unexplained.append(event)
        unknown = sum(1 for mask in self.stamp_unknown if mask)
        self.record(not unexplained and not unknown,
                    "no trigger without a model change where only word sources are enabled",
                    "%d of %d triggers without a firing output word, first at %.0f ns"
                    % (len(unexplained), judged, unexplained[0]) if unexplained else
                    "%d output words with a change not known to the model" % unknown if unknown
                    else "%d triggers judged" % judged)

    # ------------------------------------------------------------------------
    # Totals and stream
    # ------------------------------------------------------------------------
    def check_counts(self):
        params = self.params
        windows = self.windows
        self.record(bool(windows), "at least one trigger accepted",
                    "%d accepted, %d rejected" % (len(windows), len(self.rejected)))
        missing = [window for window in windows if window.record is None and not window.dropped]
        dropped = [window for window in windows if window.dropped]
        self.record(not missing, "every accepted trigger has its record",
                    "no record for trigger %s (accepted at %s ns)"
                    % ([window.number for window in missing[:4]],
                       ["%.0f" % window.event.time for window in missing[:4]])
                    if missing else "%d records, %d dropped by resets" % (
                        len(windows) - len(dropped), len(dropped)))
        self.record(not self.unmatched, "no record without its accepted trigger",
                    "%d records out of order, duplicated or unexpected, first at %.0f ns"
                    % (len(self.unmatched), self.unmatched[0].time) if self.unmatched else "")
        # Where a reset meets a record, which records it cuts depends on the seed's
        # phases, and RECORDS_DROP is judged by the reset rules instead.
        if not params.get("records_drop_by_rule"):
            self.record(len(dropped) == params.get("records_dropped", 0),
                        "records dropped by resets",
                        "%d, expected %d" % (len(dropped), params.get("records_dropped", 0)))
        received = [window for window in windows if window.record is not None]
        for key, value, what in (
                ("records", len(self.stream.records), "records received"),
                ("raw_records", sum(window.raw for window in received), "raw records received"),
                ("truncated_records", sum(self.window_lengths(window.raw, window.config)[2]
                                          for window in received), "truncated records received"),
                ("closed_records", sum(window.closed for window in received),
                 "records closed before their end"),
                ("rejected_triggers", len(self.rejected), "triggers rejected"),
                ("stamps_across_wrap", sum(stamps_across_wrap(window.record.words)
                                           for window in received),
                 "records with a stamp before the 16-bit wrap of word 11")):
            if params.get(key) is not None:
                self.record(value == params[key], what, "%d, expected %d" % (value, params[key]))
        if params.get("record_sources") is not None:
            sources = []
            for window in received:
                words = window.record.words
                sources.append(SOURCE_NAMES.get(words[2] & 0xFF, "?") if len(words) > 2 else "?")
            self.record(sources == params["record_sources"], "record trigger sources",
                        "%s, expected %s" % (sources, params["record_sources"]))

    def check_stream(self):
        stream = self.stream
        self.record(not stream.faults, "record stream framing",
                    "%d faults, first %s" % (len(stream.faults), stream.faults[0][1])
                    if stream.faults else "%d records" % len(stream.records))
        resets = sorted(self.sdram_resets + [time for time, value in self.probe.resets["host"]
                                             if value])
        bad = []
        for time, reason, count, _ in stream.discarded:
            if reason in ("host_reset", "sdram_reset"):
                if not any(abs(reset - time) <= 100.0 for reset in resets):
                    bad.append("%s at %.0f ns without a reset" % (reason, time))
            else:
                bad.append("%s after %d words at %.0f ns" % (reason, count, time))
        self.record(not bad, "partial records discarded only at resets",
                    "; ".join(bad[:3]) if bad else "%d discarded" % len(stream.discarded))

    # ------------------------------------------------------------------------
    # Handshake pins
    # ------------------------------------------------------------------------
    def busy_at(self, time):
        """Whether a trigger now would be rejected, None in IDLE where it is ignored."""
        state, raw, _ = self.trace_at(time + 1e-3)
        if state in BUSY_STATES:
            return True
        if state == STATE_ARMED:
            return self.slots_at(time + 1e-3) < self.slots_needed(bool(raw),
                                                                  self.config_at(time))
        return None

    def check_tts_samples(self):
        times = [time for time, _ in self.probe.tts]
        for sample in self.params.get("tts_at", []):
            time = sample["at_us"] * 1000.0
            position = bisect_right(times, time) - 1
            code = self.probe.tts[position][1] if position >= 0 else None
            expected = TTS_NAMES[sample["code"]]
            self.record(code == expected, "handshake pins at %.1f us" % sample["at_us"],
                        "%s, expected %s (%s)" % (format(code, "04b") if code is not None
                                                  else "no sample", format(expected, "04b"),
                                                  sample["code"]))

    def check_tts(self):
        probe = self.probe
        points = sorted(set(self.trace_times + self.slot_times
                            + [time for time, _ in probe.tts]))
        end = probe.last_time
        tts_times = [time for time, _ in probe.tts]
        changes = sorted(set(self.trace_times + self.slot_times))
        problems = []
        busy_seen = 0.0
        for index, start in enumerate(points):
            stop = points[index + 1] if index + 1 < len(points) else end
            if stop <= start:
                continue
            position = bisect_right(tts_times, start) - 1
            code = probe.tts[position][1] if position >= 0 else 0
            busy = self.busy_at(start)
            position = bisect_right(changes, start) - 1
            settled = max(start, (changes[position] if position >= 0 else -1e9) + TTS_SLACK_NS)
            if settled >= stop:
                continue
            if busy and code not in TTS_AT_LEAST_BUSY:
                problems.append("%s at %.0f ns while the trace is busy"
                                % (format(code, "04b"), settled))
            elif busy is False and code == TTS_BUSY:
                problems.append("BUSY at %.0f ns while the trace can accept" % settled)
            if busy and code == TTS_BUSY:
                busy_seen += stop - start
        self.record(not problems, "handshake pins follow the trace state",
                    "; ".join(problems[:3]) if problems else
                    "BUSY shown for %.1f us" % (busy_seen / 1000))

    def register_timeline(self, address, reset_value, mask):
        """(time, value) steps of a register from its host writes, reset by core resets."""
        steps = [(time, reset_value) for time in self.core_resets]
        for write in self.expect.get("register_writes", []):
            if write["addr"] != address:
                continue
            time = self.checker.command_time(write["cmd"]) if self.checker.host else None
            if time is not None:
                steps.append((time, write["value"] & mask))
        return sorted(steps)

    @staticmethod
    def value_at(steps, time, initial):
        """Value of (time, value) steps in effect at time."""
        position = bisect_right(steps, (time, float("inf"))) - 1
        return steps[position][1] if position >= 0 else initial

    def slots_in_use_at(self, time):
        """Slots in use from the free count, None where an empty ring cannot be told
        from a full one."""
        free = self.slots_at(time)
        if free:
            return SLOTS - free
        ready = self.sdram_ready_at(time)
        if ready is None:
            return None
        return SLOTS if ready else 0

    def check_tts_priority(self):
        """The code on the pins is the highest-priority state of the state table."""
        probe = self.probe
        checker = self.checker
        if checker.events is None:
            self.record(False, "handshake pins follow the state table", "events.log not read")
            return
        enables = self.register_timeline(REG_LANE_ENABLE, 0, 0xFFFF)
        levels = self.register_timeline(REG_WARNING_LEVEL, WARNING_LEVEL_RESET, 0x3FF)
        clears = [time for time, value in self.register_timeline(REG_ERROR_FLAGS, 0, 0xFFFFFFFF)
                  if value & ERROR_RECORDS_DROPPED and time not in self.core_resets]
        write_times = [time for time, _ in enables + levels] + clears

        # An interval right after any change of an input is not judged.
        changes = list(self.trace_times + self.slot_times)
        changes += [time for time, _ in probe.run]
        changes += [time for time, _ in probe.resets["core"]]
        for lane in range(NUM_LANES):
            changes += [time for time, _ in checker.events.lane[lane]]
        intervals = [(time, time + TTS_SLACK_NS) for time in changes]
        intervals += [(time, time + ERROR_SETTLE_NS) for time in self.sdram_resets]
        intervals += [(time - READ_WINDOW_NS, time + TTS_SLACK_NS) for time in write_times]
        quiet = []
        for low, high in sorted(intervals):
            if quiet and low <= quiet[-1][1]:
                quiet[-1][1] = max(quiet[-1][1], high)
            else:
                quiet.append([low, high])
        quiet_starts = [low for low, _ in quiet]
        points = sorted(set([0.0, probe.last_time] + [time for time, _ in probe.tts]
                            + [edge for interval in quiet for edge in interval]))

        tts_times = [time for time, _ in probe.tts]
        core_changes = probe.resets["core"]
        problems = []
        shown = {}
        unjudged = 0.0
        for start, stop in zip(points, points[1:]):
            if stop <= start or start < 0:
                continue
            middle = (start + stop) / 2
            index = bisect_right(quiet_starts, middle) - 1
            if index >= 0 and middle < quiet[index][1]:
                continue
            position = bisect_right(tts_times, middle) - 1
            code = probe.tts[position][1] if position >= 0 else 0
            expected = self.expected_tts(middle, core_changes, enables, levels, clears)
            if expected is None:
                unjudged += stop - start
                continue
            if code != expected:
                problems.append("%s at %.0f ns, table gives %s"
                                % (TTS_PRIORITY_NAMES.get(code, format(code, "04b")), middle,
                                   TTS_PRIORITY_NAMES[expected]))
            else:
                shown[expected] = shown.get(expected, 0.0) + stop - start
        summary = ", ".join("%s %.1f us" % (TTS_PRIORITY_NAMES[code], time / 1000)
                            for code, time in sorted(shown.items(), key=lambda item: -item[1]))
        self.record(not problems, "handshake pins follow the state table",
                    "%d intervals wrong, first %s" % (len(problems), "; ".join(problems[:3]))
                    if problems else summary + (", %.1f us not judged" % (unjudged / 1000)
                                                if unjudged else ""))

    def expected_tts(self, time, core_changes, enables, levels, clears):
        if self.value_at(core_changes, time, 1):
            return 0
        # Only an SDRAM reset under a running core sets the flag.
        resets = [reset for reset in self.sdram_resets if reset <= time
                  and not self.value_at(core_changes, reset, 1)]
        if resets:
            since = max(resets + [reset for reset in self.core_resets if reset <= time])
            if since in resets and not any(since < clear <= time for clear in clears):
                return TTS_ERROR
        if self.value_at(self.probe.run, time, 0):
            enabled = self.value_at(enables, time, 0)
            in_sync = 0
            for lane in range(NUM_LANES):
                state = self.value_at(self.checker.events.lane[lane], time, 0)
                in_sync |= (state == STATE_IN_SYNC) << lane
            if enabled & ~in_sync:
                return TTS_OUT_OF_SYNC
        if self.busy_at(time):
            return TTS_BUSY
        in_use = self.slots_in_use_at(time)
        if in_use is None:
            return None
        if in_use >= self.value_at(levels, time, WARNING_LEVEL_RESET):
            return TTS_WARNING
        return TTS_READY

    # ------------------------------------------------------------------------
    # Register reads
    # ------------------------------------------------------------------------
    def core_reset_before(self, time):
        resets = [reset for reset in self.core_resets if reset <= time]
        return resets[-1] if resets else -1.0

    def counts_at(self, time):
        start, _ = self.restart_before(time)
        events = [trigger for trigger in self.probe.triggers
                  if trigger.event and start < trigger.time <= time]
        since = self.core_reset_before(time)
        built = sum(1 for built in self.probe.built if since < built <= time)
        read = sum(1 for record in self.stream.records if since < record.time <= time)
        slots = 512 - min(512, self.slots_at(time + 1e-3))
        state, raw, busy = self.trace_at(time + 1e-3)
        return (len(events), sum(1 for trigger in events if not trigger.accepted), built, read,
                slots, None, state | raw << 3 | busy << 4)

    def sdram_ready_at(self, time):
        """SDRAM ready bit after the 200 us power-up wait, None near its end."""
        releases = [change for change, value in self.probe.resets["sdram"]
                    if not value and change <= time]
        if not releases or any(releases[-1] < reset <= time for reset in self.sdram_resets):
            return False
        since = time - releases[-1]
        if since < SDRAM_INIT_NS:
            return False
        if since > SDRAM_READY_NS:
            return True
        return None

    def race_reads_at(self, time):
        """Records received since the last core reset whose last word lies in the
        SDRAM reset race, which the specification lets count as dropped, not read."""
        since = self.core_reset_before(time)
        return sum(1 for record in self.stream.records if since < record.time <= time
                   and any(in_sdram_race(record.time, start)
                           for start in self.sdram_resets if start <= time))

    def drop_bounds_at(self, time):
        if self.drop_windows is None:
            accepted = [window.event.time for window in self.windows]
            self.drop_windows = []
            for index, window in enumerate(self.windows):
                following = accepted[index + 1] if index + 1 < len(accepted) else None
                built = [when for when in self.probe.built if when > accepted[index]
                         and (following is None or when < following)]
                self.drop_windows.append((accepted[index], built[0] if built else None,
                                          window.record.time if window.record else None))
            changes = self.probe.resets["core"]
            self.core_reset_spans = []
            for position, (start, value) in enumerate(changes):
                if value:
                    releases = [when for when, later in changes[position + 1:] if not later]
                    self.core_reset_spans.append((start, releases[0] if releases
                                                  else float("inf")))
        return drop_bounds(self.drop_windows, self.core_reset_spans, self.sdram_resets, time)

    def check_counter_reads(self):
        host = self.checker.host
        for expectation in self.expect["expectations"]:
            if expectation.get("kind") != "trace_counters":
                continue
            entries = [entry for entry in self.checker.entries_of(expectation["cmd"])
                       if entry.kind == "rd" and len(entry.data) == len(COUNTER_NAMES)]
            name = "trace counters read by command %d" % expectation["cmd"]
            if host is None or not entries:
                self.record(False, name, "no read response")
                continue
            entry = entries[0]
            times = [entry.time - READ_WINDOW_NS * step / 4 for step in range(5)]
            times.append(entry.time - 2 * READ_WINDOW_NS)
            samples = [self.counts_at(sample_time) for sample_time in times]
            problems = []
            fixed = expectation.get("fixed", {})
            for position, register in enumerate(COUNTER_NAMES):
                value = entry.data[position]
                if register in fixed:
                    if value != fixed[register]:
                        problems.append("%s %x, expected %x" % (register, value, fixed[register]))
                    continue
                if register == "RECORDS_DROP":
                    bounds = [self.drop_bounds_at(sample_time) for sample_time in times]
                    low = min(least for least, _ in bounds)
                    high = max(most for _, most in bounds)
                    if not low <= value <= high:
                        problems.append("RECORDS_DROP %d, reset rules give %d..%d"
                                        % (value, low, high))
                    continue
                if register == "RECORDS_READ":
                    low = min(sample[position] - self.race_reads_at(sample_time)
                              for sample, sample_time in zip(samples, times))
                    high = max(sample[position] for sample in samples)
                    if not low <= value <= high:
                        problems.append("RECORDS_READ %d, probe and reset rules give %d..%d"
                                        % (value, low, high))
                    continue
                if register == "TRACE_STATUS":
                    allowed = {sample[position] for sample in samples}
                    if value & 0x1F not in allowed:
                        problems.append("TRACE_STATUS %x, probe gives %s"
                                        % (value, sorted("%x" % item for item in allowed)))
                    ready = self.sdram_ready_at(entry.time)
                    if ready is not None and bool(value >> 5 & 1) != ready:
                        problems.append("TRACE_STATUS SDRAM ready %d, expected %d"
                                        % (value >> 5 & 1, ready))
                    continue
                low = min(sample[position] for sample in samples)
                high = max(sample[position] for sample in samples)
                if not low <= value <= high:
                    problems.append("%s %d, probe gives %d..%d" % (register, value, low, high))
            self.record(not problems, name, "; ".join(problems) if problems else
                        " ".join("%s=%d" % (register, value)
                                 for register, value in zip(COUNTER_NAMES, entry.data)))
