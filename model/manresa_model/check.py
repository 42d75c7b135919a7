# ============================================================================
# check.py : checks harness logs against the reference model
# ============================================================================

import argparse
import json
import os
import sys
from bisect import bisect_left, bisect_right

from . import convergence
from .constants import (
    ALIGN_WINDOW, FS_PER_NS, LREG_ALIGN_MISSES, LREG_BIT_ERRORS, LREG_BLOCK_ERRORS,
    LREG_COMPARED_HI, LREG_COMPARED_LO, LREG_EB_MAX_FILL, LREG_HEADER_ERRORS,
    LREG_SKP_DELETED, LREG_SYNC_LOSSES, LREG_WORD_ERRORS, NUM_LANES, STARVE_CYCLES,
    REG_LANE_ENABLE, STATE_FILL, STATE_IN_SYNC, STATE_NAMES, STATE_NO_CLOCK, STATE_SEARCH,
    TAG_SKP, WORDS_PER_BLOCK, group_of,
)
from .lanepath import compare, lane_content, periodic_miss
from .logs import LogError, parse_aligned_log, parse_events_log, parse_host_log, parse_trace_log
from .record_logs import parse_probe_log
from .patterns import Pattern
from .trace_check import check_records
from .txe_check import TXE_KINDS, check_txe
from .rates import check_rates
from .traffic import GroupClock, LaneLayout

WORD_NS = 130 / 4 / 1.2
CROSS_LANE_SPREAD_WORDS = 2 * ALIGN_WINDOW + 8
POP_MAX_NS = 2500.0
LOCK_EVENT_SLACK_NS = 500.0
COMMAND_SLACK_NS = 2000.0
LOCKED_STATES = (3, 4, 5, 6)
CORE_CYCLE_NS = 20.0
RESET_SLACK_NS = 1000.0
FIRST_TAKE_NS = 150.0
# Two reference cycles, for the core side's release synchronizer
RELOCK_SLACK_NS = 80.0
TRACE_KINDS = ("readback", "after_reset", "first_after_reset", "domain_resets",
               "host_reset_locked", "pll1_loss", "host_reset_after_pll1")
# Lock synchronizer, its qualification flop and the request flop, with margin
LOCK_LOSS_REACT_NS = 400.0
UNKNOWN_LOCK_STATES = (0, 3, 4, 5, 6)
MASK_STATES = (STATE_SEARCH, STATE_FILL, STATE_IN_SYNC)
# Pin to buffer, pointer crossing, the leave itself and the lane state register
LEAVE_ALLOWANCE_CYCLES = 8
PIN_REASONS = (" gap of group ", "alignment block corrupted twice")


class Results:
    def __init__(self, stream=sys.stdout):
        self.passed = 0
        self.failed = 0
        self.stream = stream
        self.failures = []

    def record(self, ok, name, detail=""):
        if ok:
            self.passed += 1
        else:
            self.failed += 1
            self.failures.append(name)
        text = "%s %s" % ("PASS" if ok else "FAIL", name)
        if detail:
            text += ": " + detail
        print(text, file=self.stream)
        return ok

    def summary(self):
        print("%d passed, %d failed" % (self.passed, self.failed), file=self.stream)


class StateTrack:
    """Lane state over time from events.log, DISABLED before the first event."""

    def __init__(self, changes):
        self.times = [time for time, _ in changes]
        self.states = [state for _, state in changes]

    def at(self, time):
        index = bisect_right(self.times, time) - 1
        return self.states[index] if index >= 0 else 0

    def changes_between(self, start, end):
        first = bisect_right(self.times, start)
        last = bisect_right(self.times, end)
        return list(zip(self.times[first:last], self.states[first:last]))

    def leaves(self):
        previous = 0
        result = []
        for time, state in zip(self.times, self.states):
            if previous == STATE_IN_SYNC and state != STATE_IN_SYNC:
                result.append(time)
            previous = state
        return result

    def entries(self):
        previous = 0
        result = []
        for time, state in zip(self.times, self.states):
            if previous != STATE_IN_SYNC and state == STATE_IN_SYNC:
                result.append(time)
            previous = state
        return result


class Checker:
    def __init__(self, directory, stream=sys.stdout):
        self.directory = directory
        self.results = Results(stream)

    def path(self, name):
        return os.path.join(self.directory, name)

    # ------------------------------------------------------------------------
    # Inputs
    # ------------------------------------------------------------------------
    def load_inputs(self):
        with open(self.path("case.json")) as handle:
            self.case = json.load(handle)
        with open(self.path("expect.json")) as handle:
            self.expect = json.load(handle)
        with open(self.path("host.txt")) as handle:
            self.host_lines = [line.strip() for line in handle if line.strip()]
        self.length = self.case["pattern_length"]
        self.lanes = self.expect["lanes"]
        self.params = self.expect["scenario"]["expect"]
        self.clocks = [GroupClock.from_json(group) for group in self.case["groups"]]
        self.layouts = [LaneLayout.from_json(layout) for layout in self.expect["layouts"]]
        self.patterns = [Pattern.from_json(pattern) for pattern in self.expect["patterns"]]
        self.predictions = {int(lane): value for lane, value in self.expect["predictions"].items()}
        self.all_word_times = {}
        self.bits = []
        for lane in range(NUM_LANES):
            with open(self.path("lane_%02d.bits" % lane), "rb") as handle:
                self.bits.append(handle.read())

    def load_logs(self):
        self.host = self.aligned = self.events = None
        try:
            self.host = parse_host_log(self.path("host.log"))
            self.base = self.command_base()
            self.results.record(True, "host.log readable", "%d entries" % len(self.host))
        except LogError as error:
            self.host = None
            self.results.record(False, "host.log readable", str(error))
        try:
            self.aligned = parse_aligned_log(self.path("aligned.log"), self.length)
            self.results.record(True, "aligned.log readable",
                                "%d output words" % len(self.aligned))
        except LogError as error:
            self.results.record(False, "aligned.log readable", str(error))
        try:
            self.events = parse_events_log(self.path("events.log"))
            self.results.record(True, "events.log readable")
        except LogError as error:
            self.results.record(False, "events.log readable", str(error))
        self.trace = None
        if any(item["kind"] in TRACE_KINDS for item in self.expect["expectations"]):
            try:
                self.trace = parse_trace_log(self.path("trace.log"))
                self.results.record(True, "trace.log readable")
            except LogError as error:
                self.results.record(False, "trace.log readable", str(error))

    def command_base(self):
        kinds = [line.split() for line in self.host_lines]
        bases = []
        for base in (0, 1):
            consistent = True
            for entry in self.host:
                index = entry.index - base
                if not 0 <= index < len(kinds):
                    consistent = False
                    break
                command = kinds[index]
                if entry.kind == "rd":
                    good = command[0] in ("rd", "hammer_rd")
                elif entry.kind in ("lost", "timeout"):
                    good = command[0] in ("rd", "hammer_rd", "wr", "wrfix", "raw_packet")
                elif entry.kind == "wr":
                    good = command[0] in ("wr", "wrfix")
                elif entry.kind == "raw":
                    good = command[0] == "raw_packet"
                elif entry.kind == "fault":
                    good = True
                else:
                    good = command[0] == entry.kind
                if good and entry.address is not None and len(command) > 1:
                    good = int(command[1], 16) == entry.address
                if not good:
                    consistent = False
                    break
            if consistent:
                bases.append(base)
        if len(bases) != 1:
            raise LogError("host.log command indices do not follow host.txt")
        return bases[0]

    # ------------------------------------------------------------------------
    # Host command helpers
    # ------------------------------------------------------------------------
    def entries_of(self, command):
        return [entry for entry in self.host if entry.index - self.base == command]

    def command_time(self, command):
        times = [entry.time for entry in self.entries_of(command)]
        return max(times) if times else None

    def log_end(self):
        ends = [0.0]
        if self.aligned:
            ends.append(self.aligned[-1].time)
        if self.events:
            ends.append(self.events.last_time)
        if self.host:
            ends.append(max(entry.time for entry in self.host))
        return max(ends)

    # ------------------------------------------------------------------------
    # Model content
    # ------------------------------------------------------------------------
    def build_contents(self):
        self.contents = {}
        self.word_times = {}
        mismatched = []
        for lane in range(NUM_LANES):
            clock = self.clocks[group_of(lane)]
            content = lane_content(self.bits[lane], self.layouts[lane], clock,
                                   self.case["lane_bits"][lane])
            if content.digest() != self.expect["content_digests"][lane]:
                mismatched.append(lane)
            self.contents[lane] = content
            self.word_times[lane] = [clock.bit_end_fs(bit) / FS_PER_NS
                                     for bit in content.end_bits]
        self.results.record(not mismatched, "lane bits match the model's expectations",
                            "lanes %s differ" % mismatched if mismatched else "")

    def check_host_complete(self):
        faults = [entry.label for entry in self.host if entry.kind == "fault"]
        self.results.record(not faults, "no bridge faults in host.log",
                            "%d, first %s" % (len(faults), faults[0]) if faults else "")
        timeouts = [entry.index - self.base for entry in self.host if entry.kind == "timeout"]
        self.results.record(not timeouts, "no host request timed out",
                            "%d, first command %d" % (len(timeouts), timeouts[0])
                            if timeouts else "")
        allowed = {expectation["cmd"]: expectation.get("lost_allowed", 0)
                   for expectation in self.expect["expectations"]
                   if expectation["kind"] == "hammer"}
        # A SOFT_RESET write whose answer a PLL 1 loss may cut
        allowed.update({expectation["cmd"]: 1 for expectation in self.expect["expectations"]
                        if expectation["kind"] == "acknowledged"
                        and expectation.get("lost_allowed")})
        lost = {}
        for entry in self.host:
            if entry.kind == "lost":
                lost[entry.index - self.base] = lost.get(entry.index - self.base, 0) + 1
        excess = [command for command, count in lost.items() if count > allowed.get(command, 0)]
        self.results.record(not excess, "requests lost only in a host-domain reset",
                            "commands %s" % excess if excess else "%d lost" % sum(lost.values()))
        logged = {entry.index - self.base for entry in self.host
                  if entry.kind in ("rd", "wr", "raw")
                  or (entry.kind == "lost" and allowed.get(entry.index - self.base))}
        missing = [index for index, line in enumerate(self.host_lines)
                   if line.split()[0] in ("rd", "wr", "wrfix", "hammer_rd", "raw_packet")
                   and index not in logged]
        self.results.record(not missing, "every host command completed",
                            "%d missing, first %s" % (len(missing), missing[:1]) if missing else
                            "%d commands" % len(self.host_lines))

    # ------------------------------------------------------------------------
    # Aligned words against the model
    # ------------------------------------------------------------------------
    def check_aligned_words(self):
        lines = self.aligned
        low, high = (value * 1000.0 for value in self.params["latency_us"])
        run_high = max(high, (self.params["latency_run_us"] or 0.0) * 1000.0)
        self.matched = {lane: [-1] * len(lines) for lane in range(NUM_LANES)}
        self.shifted = {lane: [False] * len(lines) for lane in range(NUM_LANES)}

        stretches = {}
        for lane in range(NUM_LANES):
            bit = 1 << lane
            in_sync = [index for index, line in enumerate(lines) if line.mask & bit]
            if lane not in self.lanes:
                self.results.record(not in_sync, "lane %d aligned words" % lane,
                                    "disabled lane in sync on %d words" % len(in_sync)
                                    if in_sync else "disabled, never in sync")
                continue
            stretches[lane] = []
            for index in in_sync:
                if stretches[lane] and stretches[lane][-1][1] == index - 1:
                    stretches[lane][-1][1] = index
                else:
                    stretches[lane].append([index, index])

        # A stretch that starts with a longer wait, as when a lane rejoins while a
        # late group holds the others back, takes the pattern period whose words
        # were sent closest to those of the lanes already matched on its first line.
        outcome = {}
        for guided in (False, True):
            for lane, spans in stretches.items():
                for first, last in spans:
                    key = (lane, first)
                    if guided and outcome[key] is not None and outcome[key].startswith("no model"):
                        outcome[key] = self.match_stretch(lane, first, last, low, run_high,
                                                          run_high, self.guide_time(lane, first))
                    elif not guided:
                        outcome[key] = self.match_stretch(lane, first, last, low, high, run_high)

        for lane, spans in stretches.items():
            problems = [outcome[(lane, first)] for first, _ in spans
                        if outcome[(lane, first)] is not None]
            verified = sum(last - first + 1 for first, last in spans
                           if outcome[(lane, first)] is None)
            if (self.predictions.get(lane, {}).get("aligned") and not spans
                    and not self.free_from_start(lane)):
                problems.append("never in sync")
            detail = ("%d words in %d stretches" % (verified, len(spans)) if not problems
                      else "; ".join(problems[:3]))
            self.results.record(not problems, "lane %d aligned words" % lane, detail)

    def initial_fill(self, lane, time):
        """Whether the lane's last entry into FILL before time came from an initial
        alignment, that is with no other lane in FILL or IN_SYNC just before it. Such a
        lane may start comparing at any block boundary after the arming."""
        entries = [when for when, state in self.events.lane[lane]
                   if state == STATE_FILL and when <= time]
        if not entries:
            return False
        before = entries[-1] - 1.0
        return all(StateTrack(self.events.lane[other]).at(before)
                   not in (STATE_FILL, STATE_IN_SYNC)
                   for other in range(NUM_LANES) if other != lane)

    def guide_time(self, lane, line_index):
        """Median send time of the other lanes' matched words on one output line."""
        times = sorted(self.word_times[other][self.matched[other][line_index]]
                       for other in self.lanes
                       if other != lane and self.matched[other][line_index] >= 0)
        return times[len(times) // 2] if times else None

    def match_stretch(self, lane, first, last, low, high, run_high, guide=None):
        """The first word of a stretch fixes its pattern period within the latency
        window, which is shorter than a period. Later words may wait longer while
        a late lane holds the mask back, up to run_high. With a guide time the
        window may be longer than a period, and the period sent closest to the
        guide is taken."""
        lines = self.aligned
        length = self.length
        content = self.contents[lane]
        times = self.word_times[lane]
        count = last - first + 1
        start = lines[first]
        if start.gen != 0 and not (start.gen % WORDS_PER_BLOCK == 0
                                   and self.initial_fill(lane, start.time)):
            return "in sync from generator address %d at %.0f ns" % (start.gen, start.time)

        candidates = []
        for index in range(bisect_left(times, start.time - high),
                           bisect_right(times, start.time - low)):
            if content.content[index] < 0 or content.content[index] % length != start.gen:
                continue
            if index + count > len(times):
                continue
            if all(low <= lines[first + step].time - times[index + step] <= run_high
                   for step in range(count)):
                candidates.append((start.time - times[index], index))
        if not candidates:
            return ("no model word at pattern address %d within %.0f..%.0f ns before "
                    "%.0f ns" % (start.gen, low, high, start.time))
        if len(candidates) > 1 and guide is None:
            return ("stretch at %.0f ns matches %d pattern periods (latencies %s ns)"
                    % (start.time, len(candidates),
                       ", ".join("%.0f" % latency for latency, _ in candidates)))
        if guide is not None:
            candidates.sort(key=lambda item: abs(times[item[1]] - guide))
        origin = candidates[0][1]

        shift_line = None
        discontinuity = None
        for step in range(count):
            index = origin + step
            line = lines[first + step]
            model = content.words[index]
            # Whether the SKP tag leaves the lane path with the aligned word is left
            # open, so bit 34 is judged through the stamps of the records instead.
            if (line.words[lane] ^ model) & ~TAG_SKP:
                return ("word at %.0f ns is %09x, model %09x (content %d)"
                        % (line.time, line.words[lane], model, content.content[index]))
            self.matched[lane][first + step] = index
            if step and discontinuity is None and (
                    content.content[index] < 0
                    or content.content[index] != content.content[index - 1] + 1):
                discontinuity = step
            position = content.content[index]
            if position >= 0 and position % length != line.gen and shift_line is None:
                if discontinuity is None:
                    return ("pattern address %d at %.0f ns under generator address %d"
                            % (position % length, line.time, line.gen))
                shift_line = step
            if shift_line is not None:
                self.shifted[lane][first + step] = True
        if shift_line is not None and count - shift_line > 2 * length + 8:
            return ("still in sync %d words after its content shifted at %.0f ns"
                    % (count - shift_line, lines[first + shift_line].time))
        return None

    def check_generator_steps(self):
        bad = 0
        for before, after in zip(self.aligned, self.aligned[1:]):
            if before.mask and after.mask and after.gen != (before.gen + 1) % self.length:
                bad += 1
        self.results.record(not bad, "generator address steps by one while lanes are in sync",
                            "%d breaks" % bad if bad else "")

    def check_cross_lane(self):
        limit = CROSS_LANE_SPREAD_WORDS * WORD_NS
        worst = 0.0
        where = None
        for index, line in enumerate(self.aligned):
            times = [self.word_times[lane][self.matched[lane][index]]
                     for lane in self.lanes
                     if self.matched[lane][index] >= 0 and not self.shifted[lane][index]]
            if len(times) > 1 and max(times) - min(times) > worst:
                worst = max(times) - min(times)
                where = line.time
        self.results.record(worst <= limit, "in-sync lanes of each output word were sent together",
                            "largest spread %.0f ns%s, limit %.0f ns"
                            % (worst, " at %.0f ns" % where if where else "", limit))

    # ------------------------------------------------------------------------
    # Counters
    # ------------------------------------------------------------------------
    def lane_increments(self, lane):
        """Per output word: compared, bit errors, word error, block error, align miss."""
        lines = self.aligned
        pattern = self.patterns[lane]
        alignment = pattern.alignment_block
        bit = 1 << lane
        content = self.contents[lane]
        rows = []
        mismatches = []
        for index, line in enumerate(lines):
            if not line.mask & bit:
                rows.append((0, 0, 0, 0, 0))
                mismatches.append(None)
                continue
            matched = self.matched[lane][index]
            word = content.words[matched] if matched >= 0 else line.words[lane]
            bits, mismatch = compare(word, pattern.word36(line.gen))
            mismatches.append(mismatch)
            block_error = 0
            align_miss = 0
            if line.gen % WORDS_PER_BLOCK == WORDS_PER_BLOCK - 1 and index >= 3:
                window = range(index - 3, index + 1)
                if all(mismatches[step] is not None
                       and lines[step].gen == line.gen - (index - step) for step in window):
                    block_error = int(any(mismatches[step] for step in window))
                    if line.gen == WORDS_PER_BLOCK - 1:
                        words = [content.words[self.matched[lane][step]]
                                 if self.matched[lane][step] >= 0 else lines[step].words[lane]
                                 for step in window]
                        align_miss = int(periodic_miss(words, alignment))
            rows.append((1, bits, int(mismatch), block_error, align_miss))
        return rows

    def check_counters(self):
        snapshots = self.expect["snapshot_commands"]
        clears = self.expect["clear_commands"]
        self.results.record(len(self.events.snapshots) == len(snapshots),
                            "one SNAPSHOT event per snapshot write",
                            "%d events, %d writes" % (len(self.events.snapshots), len(snapshots)))
        self.results.record(len(self.events.clears) == len(clears),
                            "one CLEAR event per counter-clear write",
                            "%d events, %d writes" % (len(self.events.clears), len(clears)))
        for number, command in enumerate(snapshots):
            written = self.command_time(command)
            earlier = [entry.time for entry in self.host if entry.index - self.base < command]
            previous = max(earlier) if earlier else 0.0
            if number >= len(self.events.snapshots) or written is None:
                self.results.record(False, "snapshot %d time" % number, "no event or no write")
                continue
            snapshot_time = self.events.snapshots[number]
            self.results.record(previous is not None and previous <= snapshot_time <= written,
                                "snapshot %d event lies within its write" % number,
                                "event %.0f ns, write done %.0f ns" % (snapshot_time, written))

        # Join instants are not set by the traffic, so the words counted are the
        # in-sync words of aligned.log after the last CLEAR and before the SNAPSHOT.
        times = [line.time for line in self.aligned]
        rows = {lane: self.lane_increments(lane) for lane in self.lanes}
        for expectation in self.expect["expectations"]:
            if expectation.get("kind") != "counters":
                continue
            lane = expectation["lane"]
            number = expectation["snapshot"]
            name = "lane %d counters at snapshot %d" % (lane, number)
            data = self.counter_words(expectation["cmd"], expectation["count"])
            if None in data or number >= len(self.events.snapshots):
                self.results.record(False, name, "counter read or snapshot missing")
                continue
            snapshot_time = self.events.snapshots[number]
            clear_times = [time for time in self.events.clears if time < snapshot_time]
            clear_time = clear_times[-1] if clear_times else -1.0
            first = bisect_right(times, clear_time)
            last = bisect_left(times, snapshot_time)
            sums = [0] * 5
            for row in rows[lane][first:last]:
                for field in range(5):
                    sums[field] += row[field]
            track = StateTrack(self.events.lane[lane])
            losses = sum(1 for time in track.leaves() if clear_time < time < snapshot_time)
            model = {"BIT_ERRORS": sums[1], "WORD_ERRORS": sums[2], "BLOCK_ERRORS": sums[3],
                     "WORDS_COMPARED": sums[0], "ALIGN_MISSES": sums[4], "SYNC_LOSSES": losses}
            device = {"BIT_ERRORS": data[LREG_BIT_ERRORS],
                      "WORD_ERRORS": data[LREG_WORD_ERRORS],
                      "BLOCK_ERRORS": data[LREG_BLOCK_ERRORS],
                      "WORDS_COMPARED": data[LREG_COMPARED_LO]
                      | (data[LREG_COMPARED_HI] & 0xFFFF) << 32,
                      "ALIGN_MISSES": data[LREG_ALIGN_MISSES],
                      "SYNC_LOSSES": data[LREG_SYNC_LOSSES]}
            differ = ["%s %d, model %d" % (key, device[key], model[key])
                      for key in model if device[key] != model[key]]
            self.results.record(not differ, name,
                                "; ".join(differ) if differ else
                                "%d words, %d bit, %d word, %d block errors"
                                % (sums[0], sums[1], sums[2], sums[3]))

            header_range, skp_range = self.block_counter_ranges(lane, track, clear_time,
                                                                snapshot_time)
            for label, value, (low, high) in (
                    ("HEADER_ERRORS", data[LREG_HEADER_ERRORS], header_range),
                    ("SKP_DELETED", data[LREG_SKP_DELETED], skp_range)):
                self.results.record(low <= value <= high,
                                    "lane %d %s at snapshot %d" % (lane, label, number),
                                    "%d, model %d..%d" % (value, low, high))
            limit = self.params["eb_max_fill"]
            fill = data[LREG_EB_MAX_FILL]
            self.results.record(fill <= limit,
                                "lane %d EB_MAX_FILL at snapshot %d" % (lane, number),
                                "%d words, limit %d" % (fill, limit))

    def counter_words(self, command, count):
        """Lane registers from one burst read, or from single reads in a row."""
        entries = [entry for entry in self.entries_of(command) if entry.kind == "rd"]
        if entries and len(entries[0].data) >= count:
            return entries[0].data[:count]
        data = []
        for offset in range(count):
            entries = [entry for entry in self.entries_of(command + offset) if entry.kind == "rd"]
            data.append(entries[0].data[0] if entries and len(entries[0].data) == 1 else None)
        return data

    def block_counter_ranges(self, lane, track, clear_time, snapshot_time):
        """Header-error and SKP counts that certainly or possibly fall in the window."""
        clock = self.clocks[group_of(lane)]
        ranges = {"header": [0, 0], "skp": [0, 0]}
        # A full buffer drops words, so any block written after it may be lost.
        overflow = min([item["start_ns"] for item in self.disturbances
                        if lane in item["lanes"]
                        and item["reason"].startswith("elastic buffer overflow")]
                       + [float("inf")])
        for bit, kind, header_ok in self.contents[lane].blocks:
            kinds = []
            if not header_ok:
                kinds.append("header")
            if kind == 2:
                kinds.append("skp")
            if not kinds:
                continue
            sent = clock.bit_end_fs(bit + 33) / FS_PER_NS
            possible = (sent + POP_MAX_NS > clear_time and sent < snapshot_time
                        and any(track.at(sent + delta) in UNKNOWN_LOCK_STATES
                                for delta in (-1000.0, 0.0, 1000.0)))
            certain = (sent > clear_time and sent + POP_MAX_NS < snapshot_time
                       and sent < overflow
                       and track.at(sent - LOCK_EVENT_SLACK_NS) in LOCKED_STATES
                       and all(state in LOCKED_STATES for _, state in
                               track.changes_between(sent - LOCK_EVENT_SLACK_NS,
                                                     sent + POP_MAX_NS)))
            for name in kinds:
                ranges[name][0] += int(certain)
                ranges[name][1] += int(possible or certain)
        return tuple(ranges["header"]), tuple(ranges["skp"])

    # ------------------------------------------------------------------------
    # Disturbances and lane states
    # ------------------------------------------------------------------------
    def resolve_time(self, reference, after=None):
        if reference is None:
            return self.log_end()
        if "ns" in reference:
            return float(reference["ns"])
        if "cmd" in reference:
            return self.command_time(reference["cmd"])
        if "release" in reference:
            start = self.command_time(reference["after_cmd"])
            if start is None:
                return None
            for time, value in self.events.group_reset[reference["release"]]:
                if time > start and value == 0:
                    return time
            return None
        raise ValueError("bad time reference %r" % reference)

    def resolve_disturbances(self):
        self.disturbances = []
        relock_ns = self.params["relock_us"] * 1000.0
        for item in self.expect["disturbances"]:
            start = self.resolve_time(item["start"])
            end = self.resolve_time(item["end"])
            ok = start is not None and end is not None
            self.results.record(ok, "%s located in the logs" % item["reason"],
                                "%.0f to %.0f ns" % (start, end) if ok else "time not found")
            if ok:
                # A reset can act before the harness logs the write's acknowledge.
                if "cmd" in item["start"]:
                    start -= COMMAND_SLACK_NS
                deadline = item.get("deadline_us")
                until = end + (deadline * 1000.0 if deadline else relock_ns)
                self.disturbances.append(dict(item, start_ns=start, end_ns=end, until_ns=until))

    def free_from_start(self, lane):
        """A lane whose free pauses begin before its initial alignment deadline need
        not align at all, because a group late past the window cannot realign."""
        runs = self.expect["run_commands"]
        if not runs or not getattr(self, "disturbances", None):
            return False
        deadline = self.command_time(runs[0]) + self.params["initial_us"] * 1000.0
        return any(lane in item["lanes"] and item["relock"] == "free"
                   and item["start_ns"] <= deadline for item in self.disturbances)

    def permitted(self, lane, time):
        return any(lane in item["lanes"] and item["start_ns"] <= time <= item["until_ns"]
                   for item in self.disturbances)

    def refused_after(self, lane):
        """Time from which a lane is expected never to be in sync again."""
        if not self.predictions[lane]["aligned"]:
            return 0.0
        times = [item["start_ns"] for item in self.disturbances
                 if lane in item["lanes"] and item["relock"] is False]
        return min(times) if times else None

    def check_lane_states(self):
        runs = self.expect["run_commands"]
        run_time = self.command_time(runs[0]) if runs else None
        initial_ns = self.params["initial_us"] * 1000.0
        end = self.log_end()
        for lane in self.lanes:
            track = StateTrack(self.events.lane[lane])
            entries = track.entries()
            refused = self.refused_after(lane)
            if refused is not None:
                late = [time for time in entries if time >= refused]
                self.results.record(not late, "lane %d stays out of sync as predicted" % lane,
                                    "in sync at %.0f ns" % late[0] if late else
                                    "offset %.1f words" % self.predictions[lane]["offset"])
                if refused == 0.0:
                    continue
            if run_time is None:
                self.results.record(False, "lane %d initial alignment" % lane, "RUN never set")
                continue
            first = [time for time in entries if time >= run_time]
            deadline = run_time + initial_ns
            if self.free_from_start(lane):
                self.results.record(True, "lane %d initial alignment" % lane,
                                    "not judged, free pauses before %.1f us after RUN, "
                                    "%s" % (initial_ns / 1000.0,
                                            "in sync %.1f us after RUN"
                                            % ((first[0] - run_time) / 1000)
                                            if first else "never in sync"))
                continue
            self.results.record(bool(first) and first[0] <= deadline,
                                "lane %d initial alignment" % lane,
                                "in sync %.1f us after RUN" % ((first[0] - run_time) / 1000)
                                if first else "never in sync")
            if not first:
                continue
            unexpected = [time for time in track.leaves()
                          if time > first[0] and not self.permitted(lane, time)]
            self.results.record(not unexpected, "lane %d stays in sync outside disturbances" % lane,
                                "left at %.0f ns" % unexpected[0] if unexpected else
                                "%d permitted exits" % (len(track.leaves())))

        # A disturbance marked "free" permits leaving and rejoining without a verdict.
        for item in self.disturbances:
            if item["relock"] is not True:
                continue
            deadline = item["until_ns"]
            for lane in item["lanes"]:
                if not self.predictions[lane]["aligned"]:
                    continue
                track = StateTrack(self.events.lane[lane])
                name = "lane %d relock after %s" % (lane, item["reason"])
                check_time = min(deadline, end)
                # A later disturbance of the lane cuts the window short. A pause short
                # enough to keep the lane in the mask does not, while the lane has not yet
                # returned to IN_SYNC, because the deadline from the clock's return holds.
                later = [other["start_ns"] for other in self.disturbances
                         if lane in other["lanes"] and other is not item
                         and item["end_ns"] < other["start_ns"] <= check_time
                         and not (other.get("short")
                                  and track.at(other["start_ns"]) != STATE_IN_SYNC)]
                if later:
                    check_time = min(later) - 1.0
                leaves = [time for time in track.leaves()
                          if item["start_ns"] <= time <= check_time]
                back = [time for time in track.entries()
                        if leaves and leaves[-1] <= time <= check_time]
                ok = track.at(check_time) == STATE_IN_SYNC
                if back:
                    detail = "in sync %.1f us after the end" % ((back[-1] - item["end_ns"]) / 1000)
                elif not leaves:
                    detail = "never left"
                else:
                    detail = "not back by %.0f ns" % check_time
                self.results.record(ok, name, detail)

                # A clean rejoin finds its match within L forwards, so it needs one search.
                searches = self.params.get("rejoin_searches")
                if searches is not None and " gap of group " in item["reason"]:
                    until = back[-1] if back else check_time
                    entered = [time for time, state in track.changes_between(item["start_ns"], until)
                               if state == STATE_SEARCH]
                    self.results.record(len(entered) == searches,
                                        "lane %d searches after %s" % (lane, item["reason"]),
                                        "%d searches, %d expected" % (len(entered), searches))

    # ------------------------------------------------------------------------
    # Leave of a stopped group
    # ------------------------------------------------------------------------
    def check_gap_leaves(self):
        """Lanes of a group whose clock stops past the bound leave the mask once, in time."""
        limit = (STARVE_CYCLES + LEAVE_ALLOWANCE_CYCLES) * CORE_CYCLE_NS
        checked = 0
        for group, clock in enumerate(self.clocks):
            lanes = [lane for lane in self.lanes if group_of(lane) == group]
            for gap in clock.gaps:
                start = gap.start_fs / FS_PER_NS
                end = gap.end_fs / FS_PER_NS
                if end - start <= limit or not lanes:
                    continue
                for lane in lanes:
                    checked += 1
                    self.check_gap_leave(lane, gap.kind, start, end, limit)
        if not checked:
            self.results.record(False, "stopped lanes leave the mask in time",
                                "no gap longer than %.0f ns on an enabled lane" % limit)

    def gap_word_times(self, lane):
        """End times of every word the lane's buffer receives, SKP words included."""
        if lane not in self.all_word_times:
            clock = self.clocks[group_of(lane)]
            content = lane_content(self.bits[lane], self.layouts[lane], clock,
                                   self.case["lane_bits"][lane], keep_skp=True)
            self.all_word_times[lane] = [clock.bit_end_fs(bit) / FS_PER_NS
                                         for bit in content.end_bits]
        return self.all_word_times[lane]

    def check_gap_leave(self, lane, kind, start, end, limit):
        name = "lane %d leaves the mask once after the %s at %.0f ns" % (lane, kind, start)
        times = self.gap_word_times(lane)
        index = bisect_right(times, start)
        if not index:
            self.results.record(False, name, "no word before the gap")
            return
        last = times[index - 1]
        track = StateTrack(self.events.lane[lane])
        state = track.at(last)
        if state not in MASK_STATES:
            self.results.record(False, name, "%s at its last word (%.0f ns), not in the mask"
                                % (STATE_NAMES[state], last))
            return
        leaves = [(time, after) for time, after in track.changes_between(last, end)
                  if after not in MASK_STATES]
        if not leaves:
            self.results.record(False, name, "still in the mask at the end of the gap")
            return
        leave, after = leaves[0]
        rejoins = [time for time, after in track.changes_between(leave, end)
                   if after in MASK_STATES]
        detail = ("%s %.0f ns (%.1f cycles) after its last word, limit %.0f ns"
                  % (STATE_NAMES[after], leave - last, (leave - last) / CORE_CYCLE_NS, limit))
        if rejoins:
            detail += ", joined again at %.0f ns before the clock resumed at %.0f ns" % (
                rejoins[0], end)
        self.results.record(leave - last <= limit and not rejoins, name, detail)

    # ------------------------------------------------------------------------
    # Convergence once the pins are within the specification
    # ------------------------------------------------------------------------
    def simulated_end(self):
        try:
            with open(self.path("harness.txt")) as handle:
                for line in handle:
                    fields = line.split()
                    if len(fields) == 2 and fields[0] == "simulated_us":
                        return float(fields[1]) * 1000.0
        except (OSError, ValueError):
            return None
        return None

    def enabled_at_end(self):
        """Lanes of the last LANE_ENABLE write, with its time, or no lanes when a
        core reset came after it."""
        writes = []
        for index, line in enumerate(self.host_lines):
            fields = line.split()
            if fields[0] == "wr" and len(fields) == 3 and int(fields[1], 16) == REG_LANE_ENABLE:
                writes.append((index, int(fields[2], 16)))
        if not writes:
            return [], None
        index, mask = writes[-1]
        written = self.command_time(index)
        if written is None:
            raise LogError("LANE_ENABLE write %d not in host.log" % index)
        cleared = [item for item in self.disturbances
                   if item["reason"] == "core reset" or item["reason"].startswith("PLL lock")]
        if any(item["start_ns"] > written for item in cleared):
            return [], written
        return [lane for lane in self.lanes if mask >> lane & 1], written

    def host_condition(self, enable_ns):
        runs = self.expect["run_commands"]
        if not runs:
            return convergence.condition("RUN set, host steps done", None, "RUN never set")
        first = self.command_time(runs[0])
        if first is None:
            raise LogError("RUN write not in host.log")
        latest = (first, "RUN set at %.2f us" % (first / 1000))
        if enable_ns is not None and enable_ns > latest[0]:
            latest = (enable_ns, "LANE_ENABLE written at %.2f us" % (enable_ns / 1000))
        for item in self.disturbances:
            if any(reason in item["reason"] for reason in PIN_REASONS):
                continue
            if item["relock"] is False:
                return convergence.condition("RUN set, host steps done", None,
                                             "%s at %.2f us, never undone"
                                             % (item["reason"], item["start_ns"] / 1000))
            if item["end_ns"] > latest[0]:
                latest = (item["end_ns"], "%s ends at %.2f us"
                          % (item["reason"], item["end_ns"] / 1000))
        return convergence.condition("RUN set, host steps done", latest[0], latest[1])

    def check_convergence(self):
        name = "every lane in sync 100 us after the pins meet the specification"
        try:
            end = self.simulated_end()
            if end is None:
                raise LogError("harness.txt gives no simulated_us")
            lanes, enable_ns = self.enabled_at_end()
            targeted = [(error["lane"], error["time_ns"])
                        for error in self.expect["targeted_errors"] if error["lane"] in lanes]
            conditions = [self.host_condition(enable_ns)] + convergence.pin_conditions(
                self.clocks, self.layouts, lanes, self.length, end,
                self.expect["scenario"]["bit_error_rate"], targeted)
        except LogError as error:
            verdict = convergence.Verdict(False, "failed", "not decided, %s" % error,
                                          "not decided")
            facts = None
        else:
            facts = {"scenario": self.case["name"], "seed": self.case["seed"],
                     "end_ns": end, "lanes": lanes, "conditions": conditions,
                     "states": {str(lane): self.events.lane[lane] for lane in lanes}}
            verdict = convergence.judge(facts)
            with open(self.path("convergence.json"), "w") as handle:
                json.dump(facts, handle, indent=1)
                handle.write("\n")
        with open(self.path("convergence.txt"), "w") as handle:
            handle.write(verdict.line() + "\n")
        self.results.record(verdict.ok, name, "%s, %s" % (verdict.line().split(":")[0],
                                                          verdict.detail))

    # ------------------------------------------------------------------------
    # Register expectations
    # ------------------------------------------------------------------------
    def expected_in_sync(self, time):
        mask = 0
        care = 0xFFFF
        runs = [self.command_time(command) for command in self.expect["run_commands"]]
        settled = runs and runs[0] is not None and time >= runs[0] + self.params["initial_us"] * 1000
        for lane in range(NUM_LANES):
            if lane not in self.lanes:
                continue
            refused = self.refused_after(lane)
            if refused is not None and time >= refused:
                continue
            if not settled or self.permitted(lane, time):
                care &= ~(1 << lane)
                continue
            mask |= 1 << lane
        return mask, care

    def check_reads(self):
        for expectation in self.expect["expectations"]:
            kind = expectation["kind"]
            if kind in ("counters", "trace_counters") or kind in TXE_KINDS:
                continue
            entries = self.entries_of(expectation["cmd"]) if "cmd" in expectation else []
            reads = [entry for entry in entries if entry.kind == "rd"]
            name = expectation.get("what", kind)
            if kind == "value":
                if not reads or len(reads[0].data) <= expectation["index"]:
                    self.results.record(False, name, "no read response")
                    continue
                value = reads[0].data[expectation["index"]] & expectation["mask"]
                self.results.record(value == expectation["value"], name,
                                    "%x, expected %x" % (value, expectation["value"]))
            elif kind == "in_sync":
                if not reads:
                    self.results.record(False, name, "no read response")
                    continue
                mask, care = self.expected_in_sync(reads[0].time)
                value = reads[0].data[0] & 0xFFFF
                self.results.record(value & care == mask & care, name,
                                    "%04x, expected %04x under %04x" % (value, mask, care))
            elif kind == "hammer":
                self.check_hammer(expectation, reads, entries)
            elif kind == "reset_pulses":
                start = self.command_time(expectation["after_cmd"])
                until = (self.command_time(expectation["until_cmd"])
                         if expectation.get("until_cmd") is not None else self.log_end())
                if start is None or until is None:
                    self.results.record(False, name, "reset write not in host.log")
                    continue
                windows = expectation.get("windows", [])
                pulses = sum(1 for time, value in self.events.group_reset[expectation["group"]]
                             if value == 1 and start - 1000.0 < time <= until
                             and not any(low <= time <= high + LOCK_LOSS_REACT_NS
                                         for low, high in windows))
                self.results.record(pulses == expectation["count"], name,
                                    "%d pulses, expected %d" % (pulses, expectation["count"]))
            elif kind in TRACE_KINDS and self.trace is None:
                self.results.record(False, name, "no reset record from trace.log")
            elif kind == "acknowledged":
                self.check_acknowledged(name, entries, expectation.get("lost_allowed", False))
            elif kind == "domain_resets":
                self.check_domain_resets(expectation, name)
            elif kind == "readback":
                self.check_readback(expectation, name, reads)
            elif kind == "after_reset":
                self.check_after_reset(expectation, name, entries)
            elif kind == "first_after_reset":
                self.check_first_after_reset(expectation, name)
            elif kind == "host_reset_locked":
                self.check_host_reset_locked(expectation, name)
            elif kind == "pll1_loss":
                self.check_pll1_loss(expectation, name)
            elif kind == "host_reset_after_pll1":
                self.check_host_reset_after_pll1(expectation, name)
            elif kind == "cycles":
                self.check_cycles(expectation, name, reads)
            elif kind == "join_during":
                self.check_join_during(expectation, name)
            else:
                self.results.record(False, name, "unknown expectation kind %r" % kind)

    def check_hammer(self, expectation, reads, entries):
        name = expectation["what"]
        values = [entry.data[0] for entry in reads]
        lost = sum(1 for entry in entries if entry.kind == "lost")
        mode = expectation["mode"]
        if len(values) < 2:
            self.results.record(False, name, "%d reads answered" % len(values))
            return
        if mode == "constant":
            wrong = [value for value in values if value != expectation["value"]]
            ok = not wrong and lost <= expectation.get("lost_allowed", 0)
            detail = "%d reads, %d lost, %d wrong" % (len(values), lost, len(wrong))
        elif mode == "old_then_default":
            mask = expectation["mask"]
            masked = [value & mask for value in values]
            allowed = all(value in (expectation["old"], expectation["default"]) for value in masked)
            if expectation["default"] in masked:
                first_default = masked.index(expectation["default"])
                monotonic = all(value == expectation["default"] for value in masked[first_default:])
            else:
                monotonic = False
            ok = allowed and monotonic and not lost
            detail = "%d reads, old %d, default %d" % (
                len(values), masked.count(expectation["old"]), masked.count(expectation["default"]))
        elif mode == "pulse":
            levels = [(value >> expectation["bit"]) & 1 for value in values]
            rises = sum(1 for before, after in zip([0] + levels, levels) if after and not before)
            ok = rises == 1 and levels[-1] == 0 and not lost
            detail = "%d reads, %d in reset, %d pulses" % (len(levels), sum(levels), rises)
        else:
            ok = False
            detail = "unknown mode %r" % mode
        self.results.record(ok, name, detail)

    # ------------------------------------------------------------------------
    # Resets and accesses around them
    # ------------------------------------------------------------------------
    def reset_intervals(self, domain):
        return [(start, end if end is not None else float("inf"))
                for start, end in self.trace.resets[domain]]

    def first_reset_after(self, domain, time):
        for start, end in self.reset_intervals(domain):
            if start > time - RESET_SLACK_NS:
                return start, end
        return None

    def check_acknowledged(self, name, entries, lost_allowed=False):
        outcomes = [entry for entry in entries if entry.kind in ("wr", "rd", "lost", "timeout")]
        kinds = ("wr", "lost") if lost_allowed else ("wr",)
        ok = len(outcomes) == 1 and outcomes[0].kind in kinds
        if ok and outcomes[0].kind == "lost":
            detail = "answer lost in the host reset of a PLL 1 loss at %.0f ns" % outcomes[0].time
        elif ok:
            detail = "acknowledged at %.0f ns" % outcomes[0].time
        elif outcomes:
            detail = ", ".join("%s at %.0f ns" % ("no acknowledge, lost in the host reset"
                                                  if entry.kind == "lost" else entry.kind,
                                                  entry.time) for entry in outcomes)
        else:
            detail = "no outcome in host.log"
        self.results.record(ok, name, detail)

    def check_domain_resets(self, expectation, name):
        start = self.command_time(expectation["after_cmd"])
        until = (self.command_time(expectation["until_cmd"])
                 if expectation.get("until_cmd") is not None else self.log_end())
        if start is None or until is None:
            self.results.record(False, name, "reset write not in host.log")
            return
        windows = expectation.get("windows", [])
        counts = {}
        for domain in ("core", "host"):
            counts[domain] = sum(1 for begin, _ in self.reset_intervals(domain.upper())
                                 if start - RESET_SLACK_NS < begin <= until
                                 and not any(low <= begin <= high + LOCK_LOSS_REACT_NS
                                             for low, high in windows))
        judged = [domain for domain in counts if expectation[domain] is not None]
        ok = all(counts[domain] == expectation[domain] for domain in judged)
        expected = ["%d" % expectation[domain] if domain in judged else "any"
                    for domain in ("core", "host")]
        self.results.record(ok, name, "%d core and %d host outside lock losses, expected %s "
                            "and %s" % (counts["core"], counts["host"], expected[0], expected[1]))

    def check_readback(self, expectation, name, reads):
        writes = [entry for entry in self.entries_of(expectation["write_cmd"]) if entry.kind == "wr"]
        if not writes or not reads:
            self.results.record(False, name, "write not acknowledged" if not writes
                                else "no read response")
            return
        written = writes[0].time
        answered = reads[0].time
        read_cmd = reads[0].index - self.base
        taken = [time for time, command in self.trace.taken
                 if command == read_cmd and time <= answered]
        read_taken = taken[-1] if taken else answered
        # The write ran before a reset that fell between its acknowledge and the read's
        # take, or that was already under way when the acknowledge arrived. A reset that
        # starts while the read crosses to the core may come before or after the read.
        intervals = self.reset_intervals("CORE")
        cleared = any(written < start < read_taken or start < written < end
                      for start, end in intervals)
        either = not cleared and any(read_taken <= start < answered for start, _ in intervals)
        value = reads[0].data[0] & expectation["mask"]
        if either:
            allowed = (expectation["value"], expectation["default"])
            self.results.record(value in allowed, name, "%x, expected %x or %x (reset while "
                                "the read crossed)" % (value, allowed[0], allowed[1]))
            return
        expected = expectation["default"] if cleared else expectation["value"]
        self.results.record(value == expected, name, "%x, expected %x (%s)"
                            % (value, expected, "reset since the write" if cleared
                               else "no reset since the write"))

    def check_after_reset(self, expectation, name, entries):
        outcomes = [entry for entry in entries if entry.kind in ("wr", "rd")]
        reset_time = self.command_time(expectation["reset_cmd"])
        reset = self.first_reset_after("CORE", reset_time) if reset_time is not None else None
        if not outcomes or reset is None:
            self.results.record(False, name, "no response" if not outcomes else "no core reset")
            return
        ok = outcomes[0].time > reset[1]
        self.results.record(ok, name, "answered at %.0f ns, core reset %.0f to %.0f ns"
                            % (outcomes[0].time, reset[0], reset[1]))

    def check_first_after_reset(self, expectation, name):
        reset_time = self.command_time(expectation["after_cmd"])
        reset = self.first_reset_after("HOST", reset_time) if reset_time is not None else None
        if reset is None:
            self.results.record(False, name, "no host reset after the write")
            return
        release = reset[1]
        taken = [time for time, command in self.trace.taken
                 if command - self.base == expectation["cmd"] and time >= release]
        ok = bool(taken) and taken[0] - release <= FIRST_TAKE_NS
        self.results.record(ok, name, "taken %.0f ns after the release at %.0f ns, limit %.0f ns"
                            % (taken[0] - release, release, FIRST_TAKE_NS) if taken
                            else "nothing taken after the release at %.0f ns" % release)

    def check_host_reset_locked(self, expectation, name):
        reset_time = self.command_time(expectation["after_cmd"])
        reset = self.first_reset_after("HOST", reset_time) if reset_time is not None else None
        if reset is None:
            self.results.record(False, name, "no host reset after the write")
            return
        begin = reset[0]
        for start, end in expectation["windows"]:
            core = [interval for interval in self.reset_intervals("CORE")
                    if start <= interval[0] < end + RESET_SLACK_NS]
            if not core:
                self.results.record(False, name, "no core reset for the PLL lock loss at %.0f ns"
                                    % start)
                return
            core_begin, core_end = core[0]
            if core_begin <= begin < core_end - RELOCK_SLACK_NS:
                self.results.record(False, name, "host reset at %.0f ns, inside the core reset of "
                                    "the PLL lock loss, %.0f to %.0f ns"
                                    % (begin, core_begin, core_end))
                return
        self.results.record(True, name, "host reset at %.0f ns, outside the core reset of "
                            "every PLL lock loss" % begin)

    def sdram_reset_starts(self):
        if not hasattr(self, "_sdram_starts"):
            try:
                probe = parse_probe_log(self.path("trace_probe.log"))
                self._sdram_starts = [time for time, value in probe.resets["sdram"] if value]
            except LogError as error:
                self.results.record(False, "trace_probe.log readable for the SDRAM resets", str(error))
                self._sdram_starts = None
        return self._sdram_starts

    def check_pll1_loss(self, expectation, name):
        """Host and core resets begin at the lock loss and end after the lock returns,
        and the SDRAM domain is not reset."""
        low, high = expectation["window"]
        problems = []
        spans = {}
        for domain in ("HOST", "CORE"):
            hits = [(begin, end) for begin, end in self.reset_intervals(domain)
                    if low <= begin <= low + LOCK_LOSS_REACT_NS]
            if not hits:
                problems.append("no %s reset within %.0f ns of the loss" % (domain.lower(),
                                                                          LOCK_LOSS_REACT_NS))
                continue
            begin, end = hits[0]
            spans[domain] = (begin, end)
            if end <= high:
                problems.append("%s reset ends at %.0f ns, before the lock returns at %d ns"
                                % (domain.lower(), end, high))
        starts = self.sdram_reset_starts()
        if starts is None:
            problems.append("SDRAM resets unknown")
        else:
            cut = [time for time in starts if low <= time <= high + LOCK_LOSS_REACT_NS]
            if cut:
                problems.append("SDRAM reset at %.0f ns" % cut[0])
        detail = ", ".join("%s %.0f to %.0f ns" % (domain.lower(), begin, end)
                           for domain, (begin, end) in sorted(spans.items()))
        self.results.record(not problems, name, "; ".join(problems) if problems else
                            "lock low %d to %d ns, %s" % (low, high, detail))

    def check_host_reset_after_pll1(self, expectation, name):
        """Every host reset after the write other than the loss's own starts once the core
        reset of the loss has ended, with both PLLs locked."""
        written = self.command_time(expectation["after_cmd"])
        low, high = expectation["window"]
        if written is None:
            self.results.record(False, name, "no outcome of the write in host.log")
            return
        core = [interval for interval in self.reset_intervals("CORE")
                if low <= interval[0] <= low + LOCK_LOSS_REACT_NS]
        if not core:
            self.results.record(False, name, "no core reset for the PLL 1 loss at %d ns" % low)
            return
        core_end = core[0][1]
        later = [begin for begin, _ in self.reset_intervals("HOST")
                 if begin > written - RESET_SLACK_NS
                 and not low <= begin <= low + LOCK_LOSS_REACT_NS]
        early = [begin for begin in later if begin < core_end - RELOCK_SLACK_NS]
        self.results.record(not early, name,
                            "host reset at %.0f ns, inside the core reset of the loss up to "
                            "%.0f ns" % (early[0], core_end) if early else
                            "%d host resets after the loss's own, core reset of the loss "
                            "ends at %.0f ns" % (len(later), core_end))

    def check_cycles(self, expectation, name, reads):
        second = [entry for entry in self.entries_of(expectation["second_cmd"]) if entry.kind == "rd"]
        numbers = expectation["snapshots"]
        if not reads or not second or numbers[1] >= len(self.events.snapshots):
            self.results.record(False, name, "read or snapshot missing")
            return
        counted = (second[0].data[0] - reads[0].data[0]) & 0xFFFFFFFF
        elapsed = (self.events.snapshots[numbers[1]] - self.events.snapshots[numbers[0]]) / CORE_CYCLE_NS
        self.results.record(abs(counted - elapsed) <= 1.0, name, "%d cycles counted, %.0f elapsed"
                            % (counted, elapsed))

    def check_join_during(self, expectation, name):
        after = expectation["after_ns"]
        limit = after + expectation["within_ns"]
        losses = []
        for lane in expectation["loss_lanes"]:
            track = StateTrack(self.events.lane[lane])
            losses += [time for time, state in track.changes_between(after, self.log_end())
                       if state == STATE_NO_CLOCK]
        loss = min(losses) if losses else None
        late = []
        first_joins = []
        for lane in expectation["lanes"]:
            track = StateTrack(self.events.lane[lane])
            joins = [time for time, state in track.changes_between(after, self.log_end())
                     if state == STATE_SEARCH]
            if not joins or joins[0] > limit or (loss is not None and joins[0] >= loss):
                late.append("lane %d %s" % (lane, "at %.0f ns" % joins[0] if joins else "never"))
            else:
                first_joins.append(joins[0])
        detail = ("; ".join(late) if late else
                  "last join %.0f ns after %.0f ns" % (max(first_joins) - after, after))
        detail += ", loss seen %s" % ("at %.0f ns" % loss if loss is not None else "never")
        self.results.record(not late, name, detail)

    # ------------------------------------------------------------------------
    # Run
    # ------------------------------------------------------------------------
    def run(self):
        try:
            self.load_inputs()
        except (OSError, ValueError, KeyError) as error:
            self.results.record(False, "case inputs", str(error))
            self.results.summary()
            return 1
        self.results.record(True, "case inputs", "%s, seed %d" % (self.case["name"], self.case["seed"]))
        self.load_logs()
        try:
            self.build_contents()
            if self.host is not None:
                self.check_host_complete()
            if self.host is not None and self.events is not None:
                self.resolve_disturbances()
            if self.aligned is not None:
                self.check_aligned_words()
                self.check_generator_steps()
                self.check_cross_lane()
            if self.host is not None and self.events is not None:
                self.check_lane_states()
                if self.params["gap_leave"]:
                    self.check_gap_leaves()
                self.check_convergence()
                self.check_reads()
                if self.aligned is not None:
                    self.check_counters()
                check_records(self)
                check_txe(self)
            check_rates(self)
        except Exception as error:  # a crash is reported as a failed check
            self.results.record(False, "checker completed", "%s: %s" % (type(error).__name__, error))
        self.results.summary()
        return 0 if self.results.failed == 0 else 1


def main(argv=None):
    parser = argparse.ArgumentParser(prog="manresa_model.check")
    parser.add_argument("--case-dir", required=True)
    arguments = parser.parse_args(argv)
    return Checker(arguments.case_dir).run()


if __name__ == "__main__":
    sys.exit(main())
