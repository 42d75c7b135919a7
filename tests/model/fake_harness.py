# ============================================================================
# fake_harness.py : word-level stand-in for the pin-level harness
# ============================================================================

import json
import os
from bisect import bisect_right

from manresa_model.check import Checker
from manresa_model.constants import (
    ALIGN_WINDOW, CONTROL_CLEAR, CONTROL_RUN, CONTROL_SNAPSHOT, ERROR_REFUSED,
    FS_PER_NS, ID_VALUE, JOIN_MAX_FILL, NUM_LANES, PATTERN_LENGTH_RESET, REG_CONTROL,
    REG_ERROR_FLAGS, REG_HANDSHAKE, REG_ID, REG_LANE_BASE, REG_LANE_ENABLE,
    REG_LANE_IN_SYNC, REG_PATTERN_LENGTH, REG_VERSION, REG_WARNING_LEVEL, STARVE_CYCLES,
    STATE_DISABLED, STATE_FILL, STATE_HUNT, STATE_IN_SYNC, STATE_NO_CLOCK, STATE_SEARCH,
    STATE_WAIT_JOIN, VERSION_VALUE, WARNING_LEVEL_RESET, group_of,
)
from manresa_model.lanepath import (
    alignment_match, compare, initial_delays, periodic_miss, received_segments,
    rejoin_delay,
)
from manresa_model.receiver import Receiver
from manresa_model.traffic import CLOCK_LOST_NS

CORE_NS = 20.0
ARRIVAL_NS = 80.0
READY_NS = 120.0
OUTPUT_NS = 60.0


class Lane:
    def __init__(self, lane):
        self.lane = lane
        self.queue = []
        self.arrivals = []
        self.pointer = 0
        self.up = []
        self.lost = []
        self.active = False
        self.mode = None
        self.join_index = 0
        self.delay = None
        self.set_index = None
        self.forwarded = {}
        self.starve = 0
        self.misses = 0
        self.state = STATE_DISABLED
        self.changes = []
        self.max_fill = 0


class FakeHarness:
    """Runs a case without soft resets on an idealized lane path."""

    def __init__(self, directory):
        self.directory = directory
        checker = Checker(directory)
        checker.load_inputs()
        checker.results.stream = open(os.devnull, "w")
        checker.build_contents()
        self.checker = checker
        self.length = checker.length
        self.lanes = checker.lanes

    # ------------------------------------------------------------------------
    # Host timeline
    # ------------------------------------------------------------------------
    def schedule(self):
        time = 1000.0
        self.times = []
        self.control = []
        self.enable_time = None
        for line in self.checker.host_lines:
            fields = line.split()
            kind = fields[0]
            if kind == "at":
                time = max(time, float(int(fields[1], 16)))
            elif kind == "wait":
                time += int(fields[1], 16)
            elif kind == "wr":
                time += 250
                address = int(fields[1], 16)
                if address == REG_CONTROL:
                    self.control.append((time, int(fields[2], 16)))
                if address == REG_LANE_ENABLE and self.enable_time is None:
                    self.enable_time = time
            elif kind == "wrfix":
                time += 100 + 220 * int(fields[2], 16)
            elif kind == "rd":
                time += 300 + 50 * (int(fields[2], 16) if len(fields) > 2 else 1)
            elif kind == "hammer_rd":
                raise ValueError("the fake harness has no reset model")
            self.times.append(time)

    def run_at(self, time):
        value = 0
        for write_time, data in self.control:
            if write_time <= time:
                value = data
        return bool(value & CONTROL_RUN)

    # ------------------------------------------------------------------------
    # Receivers
    # ------------------------------------------------------------------------
    def prepare_lanes(self):
        checker = self.checker
        self.state = {}
        for number in self.lanes:
            lane = Lane(number)
            clock = checker.clocks[group_of(number)]
            nbits = checker.case["lane_bits"][number]
            for pieces in received_segments(clock, nbits):
                start, end = pieces[0]
                receiver = Receiver(checker.bits[number], start, end)
                receiver.run(record=False, stop_at_lock=True)
                if receiver.lock_position is not None:
                    lane.up.append((clock.bit_end_fs(receiver.lock_position) / FS_PER_NS,
                                    clock.bit_end_fs(pieces[-1][1] - 1) / FS_PER_NS))
            lane.ready_after = [(first + READY_NS, last) for first, last in lane.up]
            for gap in clock.gaps:
                if gap.detected:
                    lane.lost.append((gap.start_fs / FS_PER_NS + CLOCK_LOST_NS,
                                      gap.end_fs / FS_PER_NS))
            times = checker.word_times[number]
            for index, time in enumerate(times):
                if any(first <= time < last for first, last in lane.up):
                    lane.queue.append(index)
                    lane.arrivals.append(time + ARRIVAL_NS)
            self.state[number] = lane

    # ------------------------------------------------------------------------
    # Lane path
    # ------------------------------------------------------------------------
    def run_lane_path(self):
        length = self.length
        words = {lane: self.checker.contents[lane].words for lane in self.lanes}
        blocks = {lane: self.checker.patterns[lane].alignment_block for lane in self.lanes}
        lanes = [self.state[lane] for lane in self.lanes]
        reference = None
        collect = None
        forward = 0
        self.lines = []
        self.skp_lengths = {}
        clear_times = [time for time, value in self.control if value & CONTROL_CLEAR]
        time = CORE_NS
        end = self.checker.case["sim_end_ns"]

        def leave(lane):
            lane.active = False
            lane.mode = None
            lane.delay = None

        while time < end:
            run = self.run_at(time)
            enabled = self.enable_time is not None and time >= self.enable_time
            if clear_times and clear_times[0] <= time:
                clear_times.pop(0)
                for lane in lanes:
                    lane.max_fill = 0

            for lane in lanes:
                up = any(first <= time < last for first, last in lane.up)
                lane.ready = enabled and run and any(first <= time < last
                                                     for first, last in lane.ready_after)
                if lane.active and not lane.ready:
                    leave(lane)
                lost = any(first <= time < last for first, last in lane.lost)
                fill = bisect_right(lane.arrivals, time) - lane.pointer
                lane.max_fill = max(lane.max_fill, fill)
                lane.has_data = fill > 0
                if not lane.active:
                    lane.pointer = bisect_right(lane.arrivals, time)
                    lane.has_data = False
                if not enabled:
                    state = STATE_DISABLED
                elif lost:
                    state = STATE_NO_CLOCK
                elif not up:
                    state = STATE_HUNT
                elif not lane.active:
                    state = STATE_WAIT_JOIN
                else:
                    state = lane.mode
                if state != lane.state:
                    lane.state = state
                    lane.changes.append((time, state))

            active = [lane for lane in lanes if lane.active]
            if any(lane.has_data for lane in active):
                for lane in active:
                    lane.starve = 0 if lane.has_data else lane.starve + 1
                    if lane.starve >= STARVE_CYCLES:
                        leave(lane)
            active = [lane for lane in lanes if lane.active]

            if active and all(lane.has_data for lane in active):
                for lane in active:
                    lane.forwarded[forward] = lane.queue[lane.pointer]
                    lane.pointer += 1
                    lane.starve = 0

                # Alignment search
                for lane in active:
                    if lane.mode != STATE_SEARCH or forward - 3 < lane.join_index:
                        continue
                    recent = [words[lane.lane][lane.forwarded[forward - step]]
                              for step in (3, 2, 1, 0)]
                    if not alignment_match(recent, blocks[lane.lane]):
                        if forward - lane.join_index > length + ALIGN_WINDOW and reference is not None:
                            leave(lane)
                        continue
                    position = forward - 3
                    if reference is None:
                        if collect is None:
                            collect = {"until": position + length, "positions": {}}
                        if position < collect["until"]:
                            collect["positions"].setdefault(lane.lane, position)
                    else:
                        delay = rejoin_delay(position, reference, length)
                        if delay is None:
                            leave(lane)
                        else:
                            lane.delay, lane.mode, lane.set_index = delay, STATE_FILL, forward
                if collect is not None and forward >= collect["until"]:
                    positions = {lane: position % length
                                 for lane, position in collect["positions"].items()}
                    reference, delays = initial_delays(positions, length)
                    collect = None
                    for lane in lanes:
                        if not lane.active:
                            continue
                        if lane.lane in delays:
                            lane.delay, lane.mode, lane.set_index = (delays[lane.lane],
                                                                     STATE_FILL, forward)
                        else:
                            leave(lane)

                # Output word
                if reference is not None:
                    gen = (forward - ALIGN_WINDOW - reference) % length
                    mask = 0
                    out = [0] * NUM_LANES
                    skp = {}
                    for lane in lanes:
                        if not lane.active:
                            continue
                        if (lane.mode == STATE_FILL and gen == 0 and forward > lane.set_index
                                and forward - lane.delay >= lane.join_index):
                            lane.mode = STATE_IN_SYNC
                            lane.misses = 0
                            lane.history = []
                        if lane.mode == STATE_IN_SYNC:
                            mask |= 1 << lane.lane
                            matched = lane.forwarded[forward - lane.delay]
                            out[lane.lane] = words[lane.lane][matched]
                            deleted = self.checker.contents[lane.lane].skp_length[matched]
                            if deleted:
                                skp[lane.lane] = deleted
                            lane.history = (lane.history + [out[lane.lane]])[-4:]
                            if gen == 3 and len(lane.history) == 4:
                                if periodic_miss(lane.history, blocks[lane.lane]):
                                    lane.misses += 1
                                    if lane.misses >= 2:
                                        leave(lane)
                                else:
                                    lane.misses = 0
                    self.lines.append((time + OUTPUT_NS, gen, mask, out))
                    if skp:
                        self.skp_lengths["%.0f" % (time + OUTPUT_NS)] = skp
                    if not any(lane.active and lane.mode in (STATE_FILL, STATE_IN_SYNC)
                               for lane in lanes):
                        reference = None
                forward += 1

            # Joins take effect from the next cycle
            active = [lane for lane in lanes if lane.active]
            fills = [bisect_right(lane.arrivals, time) - lane.pointer for lane in active]
            if not active or min(fills) <= JOIN_MAX_FILL:
                for lane in lanes:
                    if lane.ready and not lane.active:
                        lane.active = True
                        lane.mode = STATE_SEARCH
                        lane.join_index = forward
                        lane.starve = 0
            time += CORE_NS

    # ------------------------------------------------------------------------
    # Counters and registers
    # ------------------------------------------------------------------------
    def counters(self, lane, clear_time, snapshot_time):
        pattern = self.checker.patterns[lane]
        values = [0] * 11
        compared = 0
        history = []
        previous_gen = None
        for time, gen, mask, words in self.lines:
            if not mask & (1 << lane) or (previous_gen is not None
                                          and gen != (previous_gen + 1) % self.length):
                history = []
            previous_gen = gen
            if not mask & (1 << lane):
                continue
            bits, mismatch = compare(words[lane], pattern.word36(gen))
            history.append((gen, mismatch, words[lane]))
            inside = clear_time < time < snapshot_time
            if inside:
                compared += 1
                values[1] += bits
                values[2] += int(mismatch)
            if gen % 4 == 3 and len(history) >= 4 and inside:
                window = history[-4:]
                values[3] += int(any(entry[1] for entry in window))
                if gen == 3:
                    values[8] += int(periodic_miss([entry[2] for entry in window],
                                                   pattern.alignment_block))
        values[4] = compared & 0xFFFFFFFF
        values[5] = compared >> 32
        state = self.state[lane]
        previous = 0
        for time, code in state.changes:
            if previous == STATE_IN_SYNC and code != STATE_IN_SYNC and clear_time < time < snapshot_time:
                values[9] += 1
            previous = code
        clock = self.checker.clocks[group_of(lane)]
        for bit, kind, header_ok in self.checker.contents[lane].blocks:
            sent = clock.bit_end_fs(bit + 33) / FS_PER_NS
            if not any(first <= sent < last for first, last in state.up):
                continue
            if clear_time < sent + ARRIVAL_NS < snapshot_time:
                values[6] += int(not header_ok)
                values[7] += int(kind == 2)
        values[10] = state.max_fill
        return values

    def write_logs(self, corrupt=None):
        self.schedule()
        self.prepare_lanes()
        self.run_lane_path()
        checker = self.checker
        registers = {REG_CONTROL: 0, REG_LANE_ENABLE: 0, REG_PATTERN_LENGTH: PATTERN_LENGTH_RESET,
                     REG_ERROR_FLAGS: 0, REG_WARNING_LEVEL: WARNING_LEVEL_RESET}
        events = []
        host = []
        clear_time = -1.0
        snapshot_time = None
        for index, line in enumerate(checker.host_lines):
            fields = line.split()
            kind = fields[0]
            time = self.times[index]
            if kind in ("mark", "end"):
                host.append("%.0f %d %s %s" % (time, index, kind, " ".join(fields[1:])))
            elif kind in ("wr", "wrfix"):
                address = int(fields[1], 16)
                value = int(fields[-1], 16)
                if address == REG_PATTERN_LENGTH and kind == "wr":
                    if 128 <= value <= 512 and value % 4 == 0 and not registers[REG_CONTROL] & 1:
                        registers[address] = value
                    else:
                        registers[REG_ERROR_FLAGS] |= ERROR_REFUSED
                elif address == REG_ERROR_FLAGS:
                    registers[address] &= ~value
                elif address == REG_CONTROL:
                    registers[address] = value & CONTROL_RUN
                    if value & CONTROL_SNAPSHOT:
                        snapshot_time = time - 50
                        events.append((snapshot_time, "SNAPSHOT"))
                    if value & CONTROL_CLEAR:
                        clear_time = time - 50
                        events.append((clear_time, "CLEAR"))
                elif address in registers:
                    registers[address] = value
                host.append("%.0f %d %s %s" % (time, index, kind, fields[1]))
            elif kind == "rd":
                address = int(fields[1], 16)
                count = int(fields[2], 16) if len(fields) > 2 else 1
                if address >= REG_LANE_BASE:
                    lane, register = divmod(address - REG_LANE_BASE, 16)
                    values = self.counters(lane, clear_time, snapshot_time)
                    data = values[register:register + count]
                else:
                    data = [self.register(address, registers, time)]
                host.append("%.0f %d rd %s %s" % (time, index, fields[1],
                                                 " ".join("%08x" % value for value in data)))
        for number, lane in self.state.items():
            for time, state in lane.changes:
                events.append((time, "LANE %d %d" % (number, state)))
        events.sort(key=lambda item: item[0])

        aligned = ["%.0f %x %04x %s" % (time, gen, mask, " ".join("%09x" % word for word in words))
                   for time, gen, mask, words in self.lines]
        if corrupt:
            corrupt(aligned, host, events)

        # SDRAM pins idle, as in a build without the controller
        end_ns = self.checker.case["sim_end_ns"]
        with open(os.path.join(self.directory, "sdram.log"), "w") as handle:
            handle.write("0 RESET 1\n3020 RESET 0\n")
            for name in ("cycles", "cycles_after_init", "init_done_ns", "read_beats",
                         "write_beats", "busy_cycles", "busy_fraction", "refreshes",
                         "max_refresh_debt", "rows_opened", "unwritten_reads", "words_stored",
                         "contention_cycles", "resets", "violations"):
                handle.write("%d STAT %s 0\n" % (end_ns, name))
        with open(os.path.join(self.directory, "aligned.log"), "w") as handle:
            handle.write("\n".join(aligned) + "\n")
        # The deletion counts behind the SKP tags, which only the fake trace reads
        with open(os.path.join(self.directory, "fake_skp_lengths.json"), "w") as handle:
            json.dump(self.skp_lengths, handle)
        with open(os.path.join(self.directory, "host.log"), "w") as handle:
            handle.write("\n".join(host) + "\n")
        with open(os.path.join(self.directory, "events.log"), "w") as handle:
            handle.write("\n".join("%.0f %s" % event for event in events) + "\n")
        with open(os.path.join(self.directory, "harness.txt"), "w") as handle:
            handle.write("simulated_us %.3f\n" % (end_ns / 1000))

        # No trace unit here, so the record path logs are those of a build without it.
        with open(os.path.join(self.directory, "trace_probe.log"), "w") as handle:
            handle.write("0 PROBE trace 0\n0 TRACE 0 0 0\n")
        for name in ("records.log", "raw.log"):
            open(os.path.join(self.directory, name), "w").close()

    def in_sync_mask(self, time):
        mask = 0
        for number, lane in self.state.items():
            states = [state for change_time, state in lane.changes if change_time <= time]
            if states and states[-1] == STATE_IN_SYNC:
                mask |= 1 << number
        return mask

    def register(self, address, registers, time):
        if address == REG_ID:
            return ID_VALUE
        if address == REG_VERSION:
            return VERSION_VALUE
        if address == REG_LANE_IN_SYNC:
            return self.in_sync_mask(time)
        if address == REG_HANDSHAKE:
            enabled = registers[REG_LANE_ENABLE]
            if registers[REG_CONTROL] & 1 and self.in_sync_mask(time) != enabled:
                return 0b0010 | 3 << 4
            return 0b1000
        return registers.get(address, 0)
