# ============================================================================
# logs.py : parsers for the pin-level harness logs
# ============================================================================

import re

from .constants import NUM_LANES, STATE_NAMES

HEX_DIGITS = re.compile(r"^[0-9a-fA-F]+$")
LEVELS = re.compile(r"^[HL]+$")
READ_KINDS = ("rd", "hammer_rd")
WRITE_KINDS = ("wr", "wrfix")
RAW_KINDS = ("raw_packet",)
OTHER_KINDS = ("mark", "at", "wait", "end")
OUTCOME_KINDS = ("timeout", "lost")
FAULT_KINDS = ("unexpected", "unexpected_word", "bus_error", "record_error")


class LogError(Exception):
    pass


def _lines(path):
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                text = line.strip()
                if text and not text.startswith("#"):
                    yield number, text.split()
    except FileNotFoundError:
        raise LogError("%s is missing" % path)


def _hex(token, where):
    if not HEX_DIGITS.match(token):
        raise LogError("%s: %r is not hexadecimal" % (where, token))
    return int(token, 16)


def _time(token, where):
    try:
        value = float(token)
    except ValueError:
        raise LogError("%s: %r is not a time in ns" % (where, token))
    if value < 0:
        raise LogError("%s: negative time" % where)
    return value


class HostEntry:
    __slots__ = ("time", "index", "kind", "address", "data", "label")

    def __init__(self, time, index, kind, address=None, data=(), label=None):
        self.time = time
        self.index = index
        self.kind = kind
        self.address = address
        self.data = list(data)
        self.label = label


def parse_host_log(path):
    entries = []
    for number, tokens in _lines(path):
        where = "%s:%d" % (path, number)
        if len(tokens) < 3:
            raise LogError("%s: too few fields" % where)
        time = _time(tokens[0], where)
        if not tokens[1].isdigit():
            raise LogError("%s: command index %r" % (where, tokens[1]))
        index = int(tokens[1])
        kind = tokens[2].lower()
        rest = tokens[3:]
        if kind in READ_KINDS:
            if len(rest) < 2:
                raise LogError("%s: a read needs an address and data" % where)
            entries.append(HostEntry(time, index, "rd", _hex(rest[0], where),
                                     [_hex(token, where) for token in rest[1:]]))
        elif kind in WRITE_KINDS:
            if not rest:
                raise LogError("%s: a write needs an address" % where)
            entries.append(HostEntry(time, index, "wr", _hex(rest[0], where)))
        elif kind in RAW_KINDS:
            if not rest:
                raise LogError("%s: a raw packet answer needs an address" % where)
            entries.append(HostEntry(time, index, "raw", _hex(rest[0], where),
                                     [_hex(token, where) for token in rest[1:]]))
        elif kind in OUTCOME_KINDS:
            address = _hex(rest[0], where) if rest else None
            entries.append(HostEntry(time, index, kind, address))
        elif kind in FAULT_KINDS:
            entries.append(HostEntry(time, index, "fault", label=" ".join([kind] + rest)))
        elif kind in OTHER_KINDS:
            entries.append(HostEntry(time, index, kind, label=" ".join(rest) or None))
        else:
            raise LogError("%s: unknown kind %r" % (where, kind))
    if not entries:
        raise LogError("%s is empty" % path)
    return entries


class AlignedLine:
    __slots__ = ("time", "gen", "mask", "words")

    def __init__(self, time, gen, mask, words):
        self.time = time
        self.gen = gen
        self.mask = mask
        self.words = words


def parse_aligned_log(path, length):
    raw = []
    for number, tokens in _lines(path):
        where = "%s:%d" % (path, number)
        if len(tokens) != 3 + NUM_LANES:
            raise LogError("%s: %d fields, expected 19" % (where, len(tokens)))
        time = _time(tokens[0], where)
        if not HEX_DIGITS.match(tokens[1]):
            raise LogError("%s: generator address %r" % (where, tokens[1]))
        mask = _hex(tokens[2], where)
        words = []
        for token in tokens[3:]:
            if len(token) > 9:
                raise LogError("%s: lane word %r wider than 36 bits" % (where, token))
            words.append(_hex(token, where))
        gen = int(tokens[1], 16)
        if gen >= length:
            raise LogError("%s: generator address %s outside the pattern" % (where, tokens[1]))
        raw.append(AlignedLine(time, gen, mask, words))
    for before, after in zip(raw, raw[1:]):
        if after.time < before.time:
            raise LogError("%s: times go backwards" % path)
    return raw


class Events:
    def __init__(self):
        self.lane = {lane: [] for lane in range(NUM_LANES)}
        self.group_reset = {group: [] for group in range(4)}
        self.snapshots = []
        self.clears = []
        self.last_time = 0.0


def _state(token, where):
    if token.isdigit():
        value = int(token)
        if value > 7:
            raise LogError("%s: state %d" % (where, value))
        return value
    name = token.upper()
    if name in STATE_NAMES:
        return STATE_NAMES.index(name)
    raise LogError("%s: unknown state %r" % (where, token))


def parse_events_log(path):
    events = Events()
    for number, tokens in _lines(path):
        where = "%s:%d" % (path, number)
        time = _time(tokens[0], where)
        events.last_time = max(events.last_time, time)
        key = tokens[1].upper() if len(tokens) > 1 else ""
        if key == "SNAPSHOT" and len(tokens) == 2:
            events.snapshots.append(time)
        elif key == "CLEAR" and len(tokens) == 2:
            events.clears.append(time)
        elif key == "GROUP" and len(tokens) == 5 and tokens[3].lower() == "reset":
            group = int(tokens[2]) if tokens[2].isdigit() else -1
            if group not in events.group_reset or tokens[4] not in ("0", "1"):
                raise LogError("%s: bad group reset line" % where)
            events.group_reset[group].append((time, int(tokens[4])))
        elif key == "LANE" and len(tokens) == 4:
            _add_lane(events, tokens[2], tokens[3], time, where)
        elif len(tokens) == 3 and tokens[1].isdigit():
            _add_lane(events, tokens[1], tokens[2], time, where)
        else:
            raise LogError("%s: unrecognised event %r" % (where, " ".join(tokens)))
    return events


def _add_lane(events, lane_token, state_token, time, where):
    if not lane_token.isdigit() or int(lane_token) >= NUM_LANES:
        raise LogError("%s: lane %r" % (where, lane_token))
    events.lane[int(lane_token)].append((time, _state(state_token, where)))


class Trace:
    """Domain reset intervals, request take times and usb_txe_n pattern starts from trace.log."""

    def __init__(self):
        self.resets = {"CORE": [], "HOST": []}
        self.taken = []
        self.pattern_starts = []
        self.last_chunks = []


def parse_trace_log(path):
    trace = Trace()
    for number, tokens in _lines(path):
        where = "%s:%d" % (path, number)
        time = _time(tokens[0], where)
        key = tokens[1].upper() if len(tokens) > 1 else ""
        if key in trace.resets and len(tokens) == 4 and tokens[2] == "reset":
            if tokens[3] not in ("0", "1"):
                raise LogError("%s: bad reset line" % where)
            intervals = trace.resets[key]
            if tokens[3] == "1":
                intervals.append([time, None])
            elif intervals and intervals[-1][1] is None:
                intervals[-1][1] = time
        elif key == "TAKEN" and len(tokens) >= 4 and tokens[2].isdigit():
            trace.taken.append((time, int(tokens[2])))
        elif key == "PATTERN" and len(tokens) == 7 and all(token.isdigit() for token in tokens[2:]):
            trace.pattern_starts.append((time, int(tokens[2]), [int(token) for token in tokens[3:]]))
        elif key == "PATTERN" and len(tokens) == 4 and tokens[2].isdigit() and LEVELS.match(tokens[3]):
            trace.pattern_starts.append((time, int(tokens[2]), tokens[3]))
        elif key == "LAST_CHUNK" and len(tokens) == 4 and tokens[2].isdigit():
            trace.last_chunks.append((time, int(tokens[2]), _hex(tokens[3], where)))
        elif key not in ("TAKEN", "PARTIAL", "OPEN", "NOT_STARTED"):
            raise LogError("%s: unrecognised trace line %r" % (where, " ".join(tokens)))
    return trace


def parse_bridge_log(path):
    """Words taken by the bridge, as (time, word), from bridge.log."""
    taken = []
    ended = False
    for number, tokens in _lines(path):
        where = "%s:%d" % (path, number)
        time = _time(tokens[0], where)
        key = tokens[1] if len(tokens) > 1 else ""
        if key == "T" and len(tokens) == 3:
            taken.append((time, _hex(tokens[2], where)))
        elif key in ("R", "H", "I") and len(tokens) == 3:
            continue
        elif key in ("VIOLATION", "END"):
            ended |= key == "END"
        else:
            raise LogError("%s: unrecognised bridge line %r" % (where, " ".join(tokens)))
    if not ended:
        raise LogError("%s has no END line" % path)
    return taken
