# ============================================================================
# hostcmd.py : host command file and its read expectations
# ============================================================================

from .constants import (
    CONTROL_CLEAR, CONTROL_RUN, CONTROL_SNAPSHOT, ERROR_REFUSED, LANE_REG_COUNT,
    REG_CONTROL, REG_ERROR_FLAGS, REG_LANE_ENABLE, REG_OS_MATCH_MASK, REG_OS_MATCH_VALUE,
    REG_PATTERN_DATA, REG_PATTERN_LENGTH, REG_PATTERN_SELECT, REG_PATTERN_TAGS,
    REG_POST_TRIGGER, REG_PRE_TRIGGER, REG_RAW_EVERY, REG_SKP_LANES, REG_TRACE_CONTROL,
    REG_TRIGGER_ENABLE, REG_TRIGGER_LANES, REG_TRIGGER_NUMBER, REG_WARNING_LEVEL, TRACE_ARM,
    TRACE_STREAM, TRACE_TRIGGER, TRIGGER_SOURCES, WORDS_PER_BLOCK, lane_register,
)

# Estimated bridge and crossing costs, used only to place timed steps.
COST_WRITE_NS = 250
COST_BURST_BASE_NS = 100
COST_BURST_WORD_NS = 220
COST_READ_NS = 300
COST_READ_WORD_NS = 250
MAX_BURST = 4096
PATTERN_SELECT_BROADCAST = 1 << 4

# Writes that the handshake check needs to follow
HANDSHAKE_REGISTERS = (REG_LANE_ENABLE, REG_ERROR_FLAGS, REG_WARNING_LEVEL)


class HostProgram:
    """host.txt lines with an estimate of when each one completes."""

    def __init__(self):
        self.lines = []
        self.time_ns = 0.0
        self.expectations = []
        self.control = 0
        self.trace_control = 0
        self.trace_writes = []
        self.register_writes = []

    def _add(self, text, cost_ns=0.0):
        self.lines.append(text)
        self.time_ns += cost_ns
        return len(self.lines) - 1

    def mark(self, label):
        return self._add("mark %s" % label)

    def at(self, time_ns):
        time_ns = int(round(time_ns))
        if time_ns < self.time_ns:
            raise ValueError("step at %d ns comes before the previous steps end (about %d ns)"
                             % (time_ns, self.time_ns))
        self.time_ns = float(time_ns)
        return self._add("at %x" % time_ns)

    def wait(self, time_ns):
        return self._add("wait %x" % int(round(time_ns)), time_ns)

    def wr(self, address, data):
        command = self._add("wr %04x %08x" % (address, data & 0xFFFFFFFF), COST_WRITE_NS)
        if address in HANDSHAKE_REGISTERS:
            self.register_writes.append({"cmd": command, "addr": address,
                                         "value": data & 0xFFFFFFFF})
        return command

    def wrfix(self, address, values):
        last = None
        for first in range(0, len(values), MAX_BURST):
            chunk = values[first:first + MAX_BURST]
            text = "wrfix %04x %x %s" % (address, len(chunk),
                                        " ".join("%08x" % value for value in chunk))
            last = self._add(text, COST_BURST_BASE_NS + COST_BURST_WORD_NS * len(chunk))
        return last

    def rd(self, address, count=1):
        if count == 1:
            return self._add("rd %04x" % address, COST_READ_NS)
        return self._add("rd %04x %x" % (address, count),
                         COST_READ_NS + COST_READ_WORD_NS * count)

    def hammer_rd(self, address, window_ns):
        window_ns = int(round(window_ns))
        return self._add("hammer_rd %04x %x" % (address, window_ns), window_ns + COST_READ_NS)

    def raw(self, words, answer_address=None):
        """Bridge words with their byte enables, sent as listed. With an answer address
        the words make one packet, answered with its first word and that address."""
        pairs = []
        for word, enable in words:
            if not 0 <= word <= 0xFFFF or not 0 <= enable <= 3:
                raise ValueError("raw word %x with byte enable %d" % (word, enable))
            pairs.append("%04x %x" % (word, enable))
        cost = COST_WRITE_NS * len(words) / 4
        if answer_address is None:
            return self._add("raw " + " ".join(pairs), cost)
        if len(words) < 2 or words[0][1] != 3 or words[1] != (answer_address, 3):
            raise ValueError("an answered raw packet starts with its header and address, "
                             "both with full byte enables")
        return self._add("raw_packet %04x %s" % (answer_address, " ".join(pairs)), cost)

    def end(self):
        return self._add("end")

    def expect(self, command, what, value, index=0, mask=0xFFFFFFFF):
        self.expectations.append({"kind": "value", "cmd": command, "index": index,
                                  "value": value & mask, "mask": mask, "what": what})

    def expect_other(self, **fields):
        self.expectations.append(fields)

    def text(self):
        return "\n".join(self.lines) + "\n"

    # ------------------------------------------------------------------------
    # Register sequences
    # ------------------------------------------------------------------------
    def write_control(self, run=None, clear=False, snapshot=False):
        if run is not None:
            self.control = CONTROL_RUN if run else 0
        value = self.control | (CONTROL_CLEAR if clear else 0) | (CONTROL_SNAPSHOT if snapshot else 0)
        return self.wr(REG_CONTROL, value)

    def load_pattern_words(self, words, os_flags, first_address):
        """PATTERN_DATA bursts from first_address on, split where the OS flag changes."""
        current_tag = None
        run = []
        for offset, word in enumerate(words):
            tag = 1 if os_flags[(first_address + offset) // WORDS_PER_BLOCK] else 0
            if tag != current_tag:
                if run:
                    self.wrfix(REG_PATTERN_DATA, run)
                    run = []
                self.wr(REG_PATTERN_TAGS, tag)
                current_tag = tag
            run.append(word)
        if run:
            self.wrfix(REG_PATTERN_DATA, run)

    def load_patterns(self, patterns, lanes, mode, alignment_only=False):
        length = patterns[0].length
        if mode == "shared":
            if not alignment_only:
                self.wr(REG_PATTERN_SELECT, PATTERN_SELECT_BROADCAST | WORDS_PER_BLOCK << 16)
                self.load_pattern_words(patterns[0].words[WORDS_PER_BLOCK:],
                                        patterns[0].os_flags, WORDS_PER_BLOCK)
            for lane in lanes:
                self.wr(REG_PATTERN_SELECT, lane)
                self.load_pattern_words(patterns[lane].words[:WORDS_PER_BLOCK],
                                        patterns[lane].os_flags, 0)
        else:
            for lane in lanes:
                self.wr(REG_PATTERN_SELECT, lane)
                count = WORDS_PER_BLOCK if alignment_only else length
                self.load_pattern_words(patterns[lane].words[:count],
                                        patterns[lane].os_flags, 0)

    def configure(self, patterns, lanes, mode, alignment_only=False, enable=None):
        length = patterns[0].length
        mask = sum(1 << lane for lane in lanes) if enable is None else enable
        self.mark("configure")
        self.wr(REG_PATTERN_LENGTH, length)
        self.load_patterns(patterns, lanes, mode, alignment_only)
        self.wr(REG_LANE_ENABLE, mask)
        command = self.rd(REG_PATTERN_LENGTH)
        self.expect(command, "PATTERN_LENGTH after configuration", length, mask=0x3FF)
        command = self.rd(REG_LANE_ENABLE)
        self.expect(command, "LANE_ENABLE after configuration", mask, mask=0xFFFF)

    def read_counters(self, lanes, snapshot_index):
        # "rd ADDR N" is taken as READ_INC; a fixed-address burst fails the counter checks.
        for lane in lanes:
            command = self.rd(lane_register(lane, 0), LANE_REG_COUNT)
            self.expect_other(kind="counters", cmd=command, count=LANE_REG_COUNT, lane=lane,
                              snapshot=snapshot_index)

    # ------------------------------------------------------------------------
    # Trace
    # ------------------------------------------------------------------------
    def trace_write(self, address, value):
        command = self.wr(address, value)
        self.trace_writes.append({"cmd": command, "addr": address, "value": value & 0xFFFFFFFF})
        return command

    def trace_configure(self, sources, lanes, pre, post, raw_every, os_value, os_mask,
                        skp_lanes=None):
        enable = 0
        for source in sources:
            if source not in TRIGGER_SOURCES:
                raise ValueError("unknown trigger source %r" % source)
            enable |= 1 << TRIGGER_SOURCES.index(source)
        if not 0 <= pre < 2048 or not 0 <= post < 2048 or not 0 <= raw_every < 256:
            raise ValueError("trace window lengths are 11 bits and RAW_EVERY 8 bits")
        self.mark("trace")
        for address, value in ((REG_TRIGGER_ENABLE, enable), (REG_TRIGGER_LANES, lanes),
                               (REG_PRE_TRIGGER, pre), (REG_POST_TRIGGER, post),
                               (REG_RAW_EVERY, raw_every), (REG_OS_MATCH_VALUE, os_value),
                               (REG_OS_MATCH_MASK, os_mask)):
            self.trace_write(address, value)
        if skp_lanes is not None:
            self.trace_write(REG_SKP_LANES, skp_lanes)

    def write_trace_control(self, arm=None, stream=None, trigger=False):
        if arm is not None:
            self.trace_control = (self.trace_control & ~TRACE_ARM) | (TRACE_ARM if arm else 0)
        if stream is not None:
            self.trace_control = ((self.trace_control & ~TRACE_STREAM)
                                  | (TRACE_STREAM if stream else 0))
        value = self.trace_control | (TRACE_TRIGGER if trigger else 0)
        return self.trace_write(REG_TRACE_CONTROL, value)

    def read_trace_counters(self, fixed):
        """TRIGGER_NUMBER to TRACE_STATUS in one incrementing read."""
        command = self.rd(REG_TRIGGER_NUMBER, 7)
        self.expect_other(kind="trace_counters", cmd=command, fixed=fixed)
        return command

    def pattern_length_write(self, value, current, refused):
        command = self.wr(REG_PATTERN_LENGTH, value)
        command = self.rd(REG_ERROR_FLAGS)
        self.expect(command, "ERROR_FLAGS[0] after PATTERN_LENGTH %d" % value,
                    ERROR_REFUSED if refused else 0, mask=ERROR_REFUSED)
        command = self.rd(REG_PATTERN_LENGTH)
        kept = current if refused else value
        self.expect(command, "PATTERN_LENGTH after writing %d" % value, kept, mask=0x3FF)
        if refused:
            self.wr(REG_ERROR_FLAGS, ERROR_REFUSED)
            command = self.rd(REG_ERROR_FLAGS)
            self.expect(command, "ERROR_FLAGS[0] cleared", 0, mask=ERROR_REFUSED)
        return kept
