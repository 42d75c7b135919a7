# ============================================================================
# fake_trace.py : cycle-free trace unit and record stream for checker tests
# ============================================================================

import json
import os
import random
from bisect import bisect_left

from manresa_model import records as rec
from manresa_model.constants import (
    FS_PER_NS, NUM_LANES, REG_TRACE_CONTROL, REG_TRIGGER_NUMBER, STATE_IN_SYNC, group_of,
)
from manresa_model.lanepath import compare, lane_content
from manresa_model.logs import parse_aligned_log, parse_events_log, parse_host_log
from manresa_model.patterns import Pattern
from manresa_model.stamps import StampTable
from manresa_model.traffic import GroupClock, LaneLayout

CORE_NS = 20
SYNC_NS = 60
DRAIN_NS_PER_WORD = 20
READ_NS_PER_WORD = 25
CYCLE_BASE = 1000
POP_DELAY_NS = 400
POP_CHANCE = 0.9
QUIET_NS = 256 * CORE_NS
SKP_POP_LEAD_NS = 400


class FakeTrace:
    """External triggers on aligned windows, written after the fake harness ran."""

    def __init__(self, directory, pre, post, raw=False, close_delay_ns=QUIET_NS):
        self.directory = directory
        self.pre = pre
        self.post = post
        self.raw = raw
        self.close_delay_ns = close_delay_ns
        self.final_state = 2
        self.raw_lines = []
        with open(self.path("case.json")) as handle:
            self.case = json.load(handle)
        with open(self.path("expect.json")) as handle:
            self.expect = json.load(handle)
        self.patterns = [Pattern.from_json(pattern) for pattern in self.expect["patterns"]]
        self.lines = parse_aligned_log(self.path("aligned.log"), self.case["pattern_length"])
        self.host = parse_host_log(self.path("host.log"))
        with open(self.path("fake_skp_lengths.json")) as handle:
            self.skp_lengths = {float(time): {int(lane): length for lane, length in flags.items()}
                                for time, flags in json.load(handle).items()}

    def stamps(self, last, in_sync):
        """Stamp table after output word last, numbered from the first line."""
        table = StampTable()
        for index in range(last + 1):
            line = self.lines[index]
            table.step(index, line.mask, self.skp_lengths.get(line.time, {}))
        return table.words(last + 1, in_sync)[0]

    def path(self, name):
        return os.path.join(self.directory, name)

    def command_time(self, command):
        return max(entry.time for entry in self.host if entry.index == command)

    def output(self, index, trigger):
        line = self.lines[index]
        words = [line.words[lane] if line.mask >> lane & 1 else 0 for lane in range(NUM_LANES)]
        mismatch = 0
        for lane in range(NUM_LANES):
            if line.mask >> lane & 1 and compare(words[lane], self.patterns[lane].word36(line.gen))[1]:
                mismatch |= 1 << lane
        return rec.OutputWord(words, mismatch, trigger=trigger)

    def run(self):
        arm_write = [write for write in self.expect["trace_writes"]
                     if write["addr"] == REG_TRACE_CONTROL and write["value"] & 1][0]
        arm_time = int(self.command_time(arm_write["cmd"]))
        times = [int(line.time) for line in self.lines]
        lanes = sum(1 << lane for lane in self.expect["lanes"])
        run_time = times[0] - 5000
        probe = ["0 PROBE trace 1", "0 CORE reset 1", "0 SDRAM reset 1", "3000 CORE reset 0",
                 "3000 SDRAM reset 0", "0 TRACE 0 0 0", "0 SLOTS 512", "0 TTS 0000",
                 "3020 TTS 1000", "%d RUN 1" % run_time]

        # OUT-OF-SYNC from RUN until the last enabled lane is in sync
        events = parse_events_log(self.path("events.log"))
        in_sync = max(time for lane in self.expect["lanes"]
                      for time, state in events.lane[lane] if state == STATE_IN_SYNC)
        probe.append("%d TTS 0010" % (run_time + CORE_NS))
        probe.append("%d TTS 1000" % (in_sync + CORE_NS))
        records = []
        triggers = []
        state_since = arm_time
        probe.append("%d TRACE 1 %d 1" % (arm_time, self.raw))
        probe.append("%d TTS 0100" % (arm_time + CORE_NS))
        refill_from = next(index for index, time in enumerate(times) if time > arm_time)
        pulses = [start for start, _ in self.case["trig_pulses"]]
        for pulse in pulses:
            pin = pulse
            probe.append("%d PIN trig 1" % pin)
            probe.append("%d PIN trig 0" % (pin + 100))
            armed_index = refill_from + self.pre - 1
            armed_time = times[armed_index]
            if self.raw:
                armed_time = state_since + CORE_NS * self.pre
            event = pin + SYNC_NS
            if event <= armed_time or event < state_since:
                raise ValueError("fake trace: pulse before the window is armed")
            probe.append("%d TRACE 2 %d 0" % (armed_time, self.raw))
            probe.append("%d TTS 1000" % (armed_time + CORE_NS))
            number = len(triggers) + 1
            cycles = CYCLE_BASE + (event - run_time) // CORE_NS
            probe.append("%d TRIG 1 1 1 %d %x" % (event, number - 1, cycles))
            probe.append("%d TRACE 3 %d 1" % (event, self.raw))
            probe.append("%d TTS 0100" % (event + CORE_NS))
            probe.append("%d SLOTS 511" % (event + CORE_NS))
            if self.raw:
                words, post_end = self.raw_window(state_since, event, number, run_time, lanes)
            else:
                trigger_index = next(index for index, time in enumerate(times) if time >= event)
                # Output words that stop inside the window close it after the quiet bound.
                last = min(trigger_index + self.post, len(times) - 1)
                closed = last < trigger_index + self.post
                outputs = [self.output(index, index == trigger_index)
                           for index in range(trigger_index - self.pre, last + 1)]
                timestamp = CYCLE_BASE + (times[trigger_index] - run_time) // CORE_NS
                in_sync = self.lines[trigger_index].mask
                words = rec.aligned_record(outputs, number, rec.SOURCE_EXTERNAL,
                                           trigger_index, timestamp, in_sync, lanes, self.pre,
                                           self.post, truncated=False, closed=closed,
                                           table_count=trigger_index + 1,
                                           stamps=self.stamps(trigger_index, in_sync))
                post_end = times[last] + (self.close_delay_ns if closed else 0)
            probe.append("%d TRACE 4 %d 1" % (post_end, self.raw))
            drained = post_end + DRAIN_NS_PER_WORD * len(words)
            probe.append("%d BUILT" % drained)
            probe.append("%d TRACE 1 %d 1" % (drained, self.raw))
            arrived = drained + READ_NS_PER_WORD * 2 * len(words)
            probe.append("%d SLOTS 512" % arrived)
            records.append((arrived, words))
            triggers.append(event)
            state_since = drained
            refill_from = next((index for index, time in enumerate(times) if time > drained),
                               len(times))
        # Without output words after the last record the trace stays in REFILL.
        if self.raw or refill_from + self.pre - 1 < len(times):
            armed_time = times[min(refill_from + self.pre - 1, len(times) - 1)]
            if self.raw:
                armed_time = state_since + CORE_NS * self.pre
            probe.append("%d TRACE 2 %d 0" % (armed_time, self.raw))
            probe.append("%d TTS 1000" % (armed_time + CORE_NS))
        else:
            self.final_state = 1
        # Each flagged word's set was popped whole in the mask well before its output
        for time, flags in self.skp_lengths.items():
            lanes_popped = sum(1 << lane for lane in flags)
            probe.append("%d SKPFIRST %04x %04x" % (int(time) - SKP_POP_LEAD_NS, lanes_popped,
                                                    lanes_popped))
        probe.sort(key=lambda line: int(line.split()[0]))

        with open(self.path("trace_probe.log"), "w") as handle:
            handle.write("\n".join(probe) + "\n")
        with open(self.path("records.log"), "w") as handle:
            for time, words in records:
                handle.write("%d RECORD %d %s\n" % (time, len(words),
                                                    " ".join("%08x" % word for word in words)))
        with open(self.path("raw.log"), "w") as handle:
            handle.write("".join(self.raw_lines))
        self.answer_counter_reads(triggers, records)
        return records

    # ------------------------------------------------------------------------
    # Raw windows
    # ------------------------------------------------------------------------
    def streams(self):
        if hasattr(self, "_streams"):
            return self._streams
        self._streams = {}
        clocks = [GroupClock.from_json(group) for group in self.case["groups"]]
        layouts = [LaneLayout.from_json(layout) for layout in self.expect["layouts"]]
        for lane in self.expect["lanes"]:
            with open(self.path("lane_%02d.bits" % lane), "rb") as handle:
                bits = handle.read()
            clock = clocks[group_of(lane)]
            content = lane_content(bits, layouts[lane], clock, self.case["lane_bits"][lane],
                                   keep_skp=True)
            times = [clock.bit_end_fs(bit) / FS_PER_NS for bit in content.end_bits]
            self._streams[lane] = (content.words, times)
        self.events = parse_events_log(self.path("events.log"))
        self.random = random.Random(5)
        self.pointers = {}
        self.line_times = [line.time for line in self.lines]
        return self._streams

    def raw_entry(self, time, cycles):
        streams = self.streams()
        words = [0] * NUM_LANES
        pop = 0
        for lane, (stream, times) in streams.items():
            if lane not in self.pointers:
                self.pointers[lane] = bisect_left(times, time - 3 * POP_DELAY_NS)
            pointer = self.pointers[lane]
            words[lane] = stream[pointer]
            if times[pointer] + POP_DELAY_NS <= time and self.random.random() < POP_CHANCE:
                pop |= 1 << lane
                self.pointers[lane] = pointer + 1
        index = bisect_left(self.line_times, time)
        valid = index < len(self.line_times) and self.line_times[index] == time
        self.raw_lines.append("%d %x %d %04x %s\n" % (time, cycles, valid, pop,
                                                      " ".join("%09x" % word for word in words)))
        kept = [word if pop >> lane & 1 else 0 for lane, word in enumerate(words)]
        return rec.RawEntry(kept, pop, rec.CYCLE_VALID if valid else 0)

    def in_sync_at(self, time):
        mask = 0
        for lane in self.expect["lanes"]:
            states = [state for change, state in self.events.lane[lane] if change <= time]
            if states and states[-1] == STATE_IN_SYNC:
                mask |= 1 << lane
        return mask

    def raw_window(self, refill_time, event, number, run_time, lanes):
        """Entries every core cycle from the refill to the end of POST."""
        self.streams()
        self.pointers = {}
        first = refill_time + CORE_NS
        trigger_time = event + CORE_NS
        entries = []
        time = first
        while time <= trigger_time + CORE_NS * self.post:
            cycles = CYCLE_BASE + (time - run_time) // CORE_NS
            entry = self.raw_entry(time, cycles)
            if time == trigger_time:
                entry.flags |= rec.CYCLE_TRIGGER
            entries.append(entry)
            time += CORE_NS
        entries = entries[len(entries) - (self.pre + 1 + self.post):]
        index = (trigger_time - run_time) // CORE_NS
        in_sync = self.in_sync_at(trigger_time)
        count = sum(1 for line in self.lines if line.time <= trigger_time)
        stamps = self.stamps(count - 1, in_sync) if count else None
        words = rec.raw_record(entries, number, rec.SOURCE_EXTERNAL, index,
                               CYCLE_BASE + index, in_sync, lanes, self.pre, self.post,
                               table_count=count, stamps=stamps)
        return words, trigger_time + CORE_NS * self.post

    def answer_counter_reads(self, triggers, records):
        """The fake harness answers one word per read; counter bursts get all seven."""
        with open(self.path("host.log")) as handle:
            lines = handle.read().splitlines()
        result = []
        for line in lines:
            fields = line.split()
            if fields[2] == "rd" and int(fields[3], 16) == REG_TRIGGER_NUMBER:
                time = float(fields[0])
                seen = sum(1 for event in triggers if event <= time)
                done = sum(1 for arrived, _ in records if arrived <= time)
                busy = self.final_state == 1
                values = [seen, 0, done, done, seen - done, 0,
                          self.final_state | self.raw << 3 | busy << 4 | 1 << 5]
                fields = fields[:4] + ["%08x" % value for value in values]
            result.append(" ".join(fields))
        with open(self.path("host.log"), "w") as handle:
            handle.write("\n".join(result) + "\n")
