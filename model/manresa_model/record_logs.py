# ============================================================================
# record_logs.py : parsers for the record stream and trace probe logs
# ============================================================================

from .constants import NUM_LANES
from .logs import HEX_DIGITS, LogError, _hex, _lines, _time

TTS_CODES = ("0000", "1000", "0001", "0100", "0010", "1100")
DISCARD_REASONS = ("host_reset", "sdram_reset", "first_chunk", "fault", "end")


# ----------------------------------------------------------------------------
# records.log
# ----------------------------------------------------------------------------
class StreamRecord:
    __slots__ = ("time", "words")

    def __init__(self, time, words):
        self.time = time
        self.words = words


class RecordStream:
    def __init__(self):
        self.records = []
        self.discarded = []
        self.faults = []


def parse_records_log(path):
    stream = RecordStream()
    for number, tokens in _lines(path):
        where = "%s:%d" % (path, number)
        if len(tokens) < 2:
            raise LogError("%s: too few fields" % where)
        time = _time(tokens[0], where)
        kind = tokens[1]
        if kind == "RECORD":
            if len(tokens) < 3 or not tokens[2].isdigit():
                raise LogError("%s: a record needs its word count" % where)
            count = int(tokens[2])
            words = [_hex(token, where) for token in tokens[3:]]
            if len(words) != count or any(len(token) > 8 for token in tokens[3:]):
                raise LogError("%s: %d words of 32 bits, expected %d" % (where, len(words), count))
            stream.records.append(StreamRecord(time, words))
        elif kind == "DISCARDED":
            if len(tokens) < 4 or tokens[2] not in DISCARD_REASONS or not tokens[3].isdigit():
                raise LogError("%s: bad discarded-record line" % where)
            stream.discarded.append((time, tokens[2], int(tokens[3]),
                                     [_hex(token, where) for token in tokens[4:]]))
        elif kind == "FAULT":
            stream.faults.append((time, " ".join(tokens[2:])))
        else:
            raise LogError("%s: unknown kind %r" % (where, kind))
    return stream


# ----------------------------------------------------------------------------
# trace_probe.log
# ----------------------------------------------------------------------------
class TriggerProbe:
    __slots__ = ("time", "event", "accepted", "slots", "number", "cycles")

    def __init__(self, time, event, accepted, slots, number, cycles):
        self.time = time
        self.event = event
        self.accepted = accepted
        self.slots = slots
        self.number = number
        self.cycles = cycles


class Probe:
    def __init__(self):
        self.present = None
        self.trace = []
        self.triggers = []
        self.built = []
        self.resets = {"core": [], "host": [], "sdram": []}
        self.run = []
        self.resync = []
        self.slots = []
        self.pins = {"trig": [], "resync": []}
        self.tts = []
        self.skp_first = [[] for _ in range(NUM_LANES)]
        self.last_time = 0.0


def _bit(token, where):
    if token not in ("0", "1"):
        raise LogError("%s: %r is not 0 or 1" % (where, token))
    return int(token)


def parse_probe_log(path):
    probe = Probe()
    for number, tokens in _lines(path):
        where = "%s:%d" % (path, number)
        time = _time(tokens[0], where)
        probe.last_time = max(probe.last_time, time)
        key = tokens[1] if len(tokens) > 1 else ""
        fields = tokens[2:]
        if key == "PROBE" and len(fields) == 2 and fields[0] == "trace":
            probe.present = bool(_bit(fields[1], where))
        elif key in ("CORE", "HOST", "SDRAM") and len(fields) == 2 and fields[0] == "reset":
            probe.resets[key.lower()].append((time, _bit(fields[1], where)))
        elif key == "RUN" and len(fields) == 1:
            probe.run.append((time, _bit(fields[0], where)))
        elif key == "RESYNC" and len(fields) == 1:
            probe.resync.append((time, _bit(fields[0], where)))
        elif key == "TRACE" and len(fields) == 3 and fields[0].isdigit():
            state = int(fields[0])
            if state > 7:
                raise LogError("%s: trace state %d" % (where, state))
            probe.trace.append((time, state, _bit(fields[1], where), _bit(fields[2], where)))
        elif key == "SLOTS" and len(fields) == 1 and fields[0].isdigit():
            probe.slots.append((time, int(fields[0])))
        elif key == "PIN" and len(fields) == 2 and fields[0] in probe.pins:
            probe.pins[fields[0]].append((time, _bit(fields[1], where)))
        elif key == "TTS" and len(fields) == 1 and fields[0] in TTS_CODES:
            probe.tts.append((time, int(fields[0], 2)))
        elif key == "TRIG" and len(fields) == 5 and fields[2].isdigit() and fields[3].isdigit():
            probe.triggers.append(TriggerProbe(time, _bit(fields[0], where), _bit(fields[1], where),
                                               int(fields[2]), int(fields[3]),
                                               _hex(fields[4], where)))
        elif key == "BUILT" and not fields:
            probe.built.append(time)
        elif key == "SKPFIRST" and len(fields) == 2:
            popped = _hex(fields[0], where)
            in_mask = _hex(fields[1], where)
            for lane in range(NUM_LANES):
                if popped >> lane & 1:
                    probe.skp_first[lane].append((time, in_mask >> lane & 1))
        else:
            raise LogError("%s: unrecognised probe line %r" % (where, " ".join(tokens)))
    if probe.present is None:
        raise LogError("%s: no PROBE line" % path)
    return probe


# ----------------------------------------------------------------------------
# raw.log
# ----------------------------------------------------------------------------
class RawLine:
    __slots__ = ("time", "cycles", "valid", "pop", "words")

    def __init__(self, time, cycles, valid, pop, words):
        self.time = time
        self.cycles = cycles
        self.valid = valid
        self.pop = pop
        self.words = words


def parse_raw_log(path):
    lines = []
    for number, tokens in _lines(path):
        where = "%s:%d" % (path, number)
        if len(tokens) != 4 + NUM_LANES:
            raise LogError("%s: %d fields, expected %d" % (where, len(tokens), 4 + NUM_LANES))
        words = []
        for token in tokens[4:]:
            if len(token) > 9 or not HEX_DIGITS.match(token):
                raise LogError("%s: lane word %r" % (where, token))
            words.append(int(token, 16))
        lines.append(RawLine(_time(tokens[0], where), _hex(tokens[1], where),
                             _bit(tokens[2], where), _hex(tokens[3], where), words))
    return lines
