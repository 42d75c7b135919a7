# ============================================================================
# scenario.py : scenario loading and case construction
# ============================================================================

import json
import random
from bisect import bisect_left

from .constants import (
    BLOCK_BITS, EB_DEPTH, EB_FILL_LIMIT, ERROR_OVERFLOW, FS_PER_NS, FS_PER_US, HANDSHAKE_BUSY, HANDSHAKE_ERROR,
    HANDSHAKE_OUT_OF_SYNC, HANDSHAKE_READY, HANDSHAKE_WARNING, ID_VALUE, LANES_PER_GROUP,
    NUM_GROUPS, NUM_LANES, PATTERN_LENGTH_RESET, REG_ALIGN_STATUS, REG_CONTROL,
    REG_CYCLES_LO, REG_ERROR_FLAGS, REG_GROUP_STATUS, REG_HANDSHAKE, REG_ID,
    REG_LANE_ENABLE, REG_LANE_IN_SYNC, REG_OS_MATCH_MASK, REG_PATTERN_DATA, REG_PATTERN_LENGTH,
    REG_PATTERN_SELECT, REG_PATTERN_TAGS, REG_SOFT_RESET, REG_VERSION, STARVE_CYCLES,
    REG_WARNING_LEVEL, SOFT_RESET_CORE, SOFT_RESET_GROUP0, SOFT_RESET_HOST,
    SOFT_RESET_SDRAM, UI_NOMINAL_X3_FS, USB_CLK_PERIOD_FS, VERSION_VALUE, WARNING_LEVEL_RESET,
    WORDS_PER_BLOCK,
    group_of,
)
from .hostcmd import HostProgram
from .lanepath import content_position, lane_content, predict_alignment, signed_offset
from .patterns import (
    Pattern, block_start_violations, build_patterns, check_length, uniqueness_violations,
)
from .traffic import (
    Gap, GroupClock, apply_errors, generate_lane, group_skp_lengths,
    random_error_positions, skp_bits, ui_for_ppm,
)
from .txe_check import answer_bound_ns, check_levels

DEFAULTS = {
    "pattern_mode": "shared",
    "os_blocks": 0,
    "skp_interval": 128,
    "skp_lane_debt": 8,
    "skp_lane_change": 1.0,
    "skew_symbols": {"spread": 16},
    "skew_limit_symbols": None,
    "bit_error_rate": 0.0,
    "errors": [],
    "skp_force": [],
    "host": [],
    "expect": {},
    "trig_pulses": [],
    "resync_pulses": [],
    "txe_patterns": [],
}
EXPECT_DEFAULTS = {
    "latency_us": [0.0, 3.3],
    "latency_run_us": None,
    "eb_max_fill": EB_FILL_LIMIT,
    "relock_us": 100.0,
    "initial_us": 100.0,
    "realign_us": 60.0,
    "error_flags": 0,
    "records": None,
    "raw_records": None,
    "truncated_records": None,
    "closed_records": None,
    "rejected_triggers": None,
    "record_sources": None,
    "stamps_across_wrap": None,
    "records_dropped": 0,
    "records_drop_by_rule": False,
    "tts_follows_trace": True,
    "tts_priority": True,
    "tts_at": [],
    "raw_skp_sets": {},
    "backlog_records": [],
    "rejoin_searches": None,
    "gap_leave": False,
}
PULSE_MIN_NS = 60
KNOWN_KEYS = set(DEFAULTS) | {"name", "seed", "pattern_length", "lanes", "sim_end_us",
                              "groups", "start_block", "description", "host_timeout_us",
                              "hammer_timeout_us", "host_stall_per_mille"}
REJOIN_SETTLE_US = 20.0
# A PLL 1 loss this soon after a host soft-reset write can meet the pending reset
PENDING_CUT_US = 20.0
CORE_CYCLE_NS = 20
# A lane's arrival gap is longer than its pause by about a word and the
# crossing, so only pauses this far below the starvation limit keep it in the mask.
SHORT_PAUSE_FS = (STARVE_CYCLES - 4) * CORE_CYCLE_NS * FS_PER_NS
ERROR_KINDS = ("header", "skp_header", "skp_symbol", "skp_end", "align_block", "data")
DOMAINS = ("core", "sdram", "host", "group")


def load_scenario(path):
    with open(path) as handle:
        scenario = json.load(handle)
    unknown = set(scenario) - KNOWN_KEYS
    if unknown:
        raise ValueError("unknown scenario keys: %s" % ", ".join(sorted(unknown)))
    for key in ("name", "seed", "pattern_length", "sim_end_us", "host"):
        if key not in scenario:
            raise ValueError("scenario needs %r" % key)
    merged = dict(DEFAULTS)
    merged.update(scenario)
    expect = dict(EXPECT_DEFAULTS)
    expect.update(scenario.get("expect", {}))
    merged["expect"] = expect
    merged.setdefault("lanes", list(range(NUM_LANES)))
    merged.setdefault("groups", [{} for _ in range(NUM_GROUPS)])
    if len(merged["groups"]) != NUM_GROUPS:
        raise ValueError("scenario needs four groups")
    check_length(merged["pattern_length"])
    return merged


def sub_rng(seed, name):
    return random.Random("%d/%s" % (seed, name))


class Case:
    """Everything the generator writes and the checker reads back."""

    def __init__(self, scenario):
        self.scenario = scenario
        self.seed = scenario["seed"]
        self.length = scenario["pattern_length"]
        self.lanes = sorted(scenario["lanes"])
        self.sim_end_fs = int(scenario["sim_end_us"] * FS_PER_US)
        self.errors = []
        self.disturbances = []
        self.predictions = {}
        self.problems = []
        self.pll_lock_low = []
        self.pll1_lock_low = []
        self.txe_stall = []
        self.txe_windows = []
        self.pattern_writes = []


# ----------------------------------------------------------------------------
# Case construction
# ----------------------------------------------------------------------------
def build_case(scenario):
    case = Case(scenario)
    seed = case.seed
    length = case.length

    case.patterns = build_patterns(sub_rng(seed, "patterns"), length, NUM_LANES,
                                   scenario["pattern_mode"], scenario["os_blocks"])

    # Clocks with pauses only, which fix slot times
    phase_rng = sub_rng(seed, "phases")
    pause_clocks = []
    for group, spec in enumerate(scenario["groups"]):
        ppm = float(spec.get("ppm", 0.0))
        ui_fs = ui_for_ppm(ppm)
        phase_fs = (int(spec["phase_ps"] * 1000) if "phase_ps" in spec
                    else phase_rng.randrange(ui_fs))
        pauses = [Gap(gap["start_us"] * FS_PER_US, gap["length_us"] * FS_PER_US, "pause")
                  for gap in spec.get("gaps", []) if gap.get("kind") == "pause"]
        pause_clocks.append(GroupClock(ui_fs, ppm, phase_fs, pauses))

    # Bits per lane cover the run plus a margin
    case.nbits = []
    for lane in range(NUM_LANES):
        clock = pause_clocks[group_of(lane)]
        slots = clock.first_slot_at_or_after(case.sim_end_fs + FS_PER_US) + 64
        slots += (-slots) % 4
        case.nbits.append(2 * slots)

    _build_lanes(case, pause_clocks)
    case.clocks = [_place_drops(case, group, pause_clocks[group])
                   for group in range(NUM_GROUPS)]
    case.largest_skew = _largest_skew(case)
    limit = scenario["skew_limit_symbols"]
    if limit is not None and case.largest_skew["symbols"] > limit:
        raise ValueError("lanes %d and %d are %.2f symbols apart at %.1f us, past the "
                         "limit of %s" % (case.largest_skew["lanes"][0],
                                          case.largest_skew["lanes"][1],
                                          case.largest_skew["symbols"],
                                          case.largest_skew["at_us"], limit))
    _inject_errors(case)

    case.contents = []
    for lane in range(NUM_LANES):
        content = lane_content(case.bits[lane], case.layouts[lane],
                               case.clocks[group_of(lane)], case.nbits[lane])
        case.problems.extend(content.problems)
        case.contents.append(content)

    case.pulses = {key: _expand_pulses(case, key) for key in ("trig_pulses", "resync_pulses")}
    case.overflows = _predict_overflows(case)
    case.program = HostProgram()
    _compile_host(case)
    case.expected_patterns = _expected_patterns(case)
    _predict(case)
    return case


def _expected_patterns(case):
    """Patterns as the generator RAMs hold them once the host's own pattern writes are done."""
    patterns = [Pattern(pattern.words, pattern.os_flags) for pattern in case.patterns]
    for write in case.pattern_writes:
        pattern = patterns[write["lane"]]
        word = write["word"]
        if pattern.os_flags[word // WORDS_PER_BLOCK]:
            raise ValueError("a pattern write after a reset needs a data block")
        pattern.words[word] = write["data"]
        if uniqueness_violations(pattern):
            raise ValueError("pattern write at word %x breaks the alignment block rule" % word)
    return patterns
# ----------------------------------------------------------------------------
# Trigger pins
# ----------------------------------------------------------------------------
def _expand_pulses(case, key):
    """Pin pulses as [start_ns, width_ns], from single pulses, trains and
    Poisson streams."""
    rng = sub_rng(case.seed, key)
    pulses = []
    for spec in case.scenario[key]:
        width = int(spec.get("width_ns", 100))
        if "poisson_khz" in spec:
            mean_ns = 1e6 / spec["poisson_khz"]
            time = spec["from_us"] * 1000.0
            end = spec["to_us"] * 1000.0
            while True:
                time += max(rng.expovariate(1.0 / mean_ns), width + 2 * PULSE_MIN_NS)
                if time >= end:
                    break
                pulses.append([int(round(time)), width])
        else:
            for index in range(spec.get("count", 1)):
                start = (spec["at_us"] + index * spec.get("period_us", 0.0)) * 1000.0
                pulses.append([int(round(start)), width])
    pulses.sort()
    previous_end = 0
    for start, width in pulses:
        if width < PULSE_MIN_NS or start - previous_end < PULSE_MIN_NS:
            raise ValueError("%s: pulses stay high and low for at least %d ns"
                             % (key, PULSE_MIN_NS))
        previous_end = start + width
    return pulses


def _skews(case):
    spec = case.scenario["skew_symbols"]
    if isinstance(spec, list):
        if len(spec) != NUM_LANES:
            raise ValueError("skew_symbols needs 16 values")
        return [int(value) for value in spec]
    rng = sub_rng(case.seed, "skew")
    spread = int(spec.get("spread", 0))
    skews = [rng.randint(0, spread) for _ in range(NUM_LANES)]
    if spread:
        low, high = spec.get("extremes") or rng.sample(case.lanes, 2)
        skews[low] = 0
        skews[high] = spread
    return skews


def _build_lanes(case, clocks):
    scenario = case.scenario
    seed = case.seed
    interval = scenario["skp_interval"]
    blocks = case.length // WORDS_PER_BLOCK
    rng = sub_rng(seed, "start")
    first_block = scenario.get("start_block", rng.randrange(blocks))
    case.skews = _skews(case)
    base_lead = 8 * max(case.skews) + rng.randrange(BLOCK_BITS)

    forced = {}
    for entry in scenario["skp_force"]:
        forced.setdefault(entry["lane"], []).append(
            (int(entry["at_us"] * FS_PER_US), entry["count"], entry["symbols"]))

    case.bits = []
    case.layouts = []
    group_lengths = {}
    for lane in range(NUM_LANES):
        group = group_of(lane)
        clock = clocks[group]
        lead = base_lead - 8 * case.skews[lane]
        count = (lead + case.nbits[lane]) // (interval * BLOCK_BITS) + 4
        if group not in group_lengths:
            group_lengths[group] = group_skp_lengths(clock.ui_fs, interval, count)
        lengths = group_lengths[group]
        if len(lengths) < count:
            lengths = group_skp_lengths(clock.ui_fs, interval, count)
            group_lengths[group] = lengths
        bits, layout = generate_lane(lane, case.patterns[lane], clock, first_block, lead,
                                     interval, case.nbits[lane], lengths,
                                     sub_rng(seed, "skp%d" % lane),
                                     scenario["skp_lane_debt"], scenario["skp_lane_change"],
                                     forced.get(lane, []))
        case.bits.append(bits)
        case.layouts.append(layout)


def _largest_skew(case):
    """Largest difference in send time of one content block between two enabled
    lanes, in symbol times.

    The difference moves only at SKP sets, so the blocks on both sides of every
    set cover the run. Times count from each group's first slot and leave out
    pauses, because the clock phase is not skew and a pause is a disturbance.
    """
    interval = case.scenario["skp_interval"]
    symbol_fs = 4 * UI_NOMINAL_X3_FS / 3
    sets = min(len(case.layouts[lane].skp_symbols) for lane in case.lanes)
    largest = {"symbols": 0.0, "lanes": [case.lanes[0], case.lanes[0]], "at_us": 0.0}
    for index in range(sets + 1):
        for block in (index * interval - 1, index * interval):
            if block < 0:
                continue
            times = []
            for lane in case.lanes:
                layout = case.layouts[lane]
                bit = layout.block_start(block) - layout.lead
                times.append((bit * case.clocks[group_of(lane)].ui_fs / 2, lane))
            early, late = min(times), max(times)
            if late[0] < 0 or early[0] > case.sim_end_fs:
                continue
            # Rounding drops the femtoseconds lost in the rounded slot period.
            symbols = round((late[0] - early[0]) / symbol_fs, 3)
            if symbols > largest["symbols"]:
                largest = {"symbols": symbols, "lanes": [early[1], late[1]],
                           "at_us": round(max(early[0], 0) / FS_PER_US, 3)}
    return largest


def _tx_bit_at(clock, time_fs):
    return 2 * clock.first_slot_at_or_after(time_fs)


def _skp_in_range(layout, first_tx, end_tx):
    """An SKP set overlaps transmitted bits [first_tx, end_tx)."""
    first = first_tx + layout.lead
    end = end_tx + layout.lead
    for index in range(max(0, bisect_left(layout.skp_starts, first) - 1),
                       len(layout.skp_starts)):
        start = layout.skp_starts[index]
        if start >= end:
            return False
        if start + skp_bits(layout.skp_symbols[index]) > first:
            return True
    return False


def _place_drops(case, group, pause_clock):
    gaps = list(pause_clock.gaps)
    lanes = range(group * LANES_PER_GROUP, (group + 1) * LANES_PER_GROUP)
    for spec in case.scenario["groups"][group].get("gaps", []):
        kind = spec.get("kind", "drop")
        if kind == "pause":
            continue
        start_fs = int(spec["start_us"] * FS_PER_US)
        if "blocks" in spec:
            length_fs = spec["blocks"] * (BLOCK_BITS // 2) * pause_clock.ui_fs
        else:
            length_fs = int(spec["length_us"] * FS_PER_US)
        align = spec.get("align")
        if align == "mid_block":
            lane = lanes[0]
            layout = case.layouts[lane]
            virtual = _tx_bit_at(pause_clock, start_fs) + layout.lead
            offset = layout.locate(virtual)[2]
            middle = virtual - offset + BLOCK_BITS // 2 - layout.lead
            start_fs = pause_clock.slot_time(middle // 2)
        elif align == "lock_safe":
            if "blocks" not in spec:
                raise ValueError("a lock-safe drop is given in blocks")
            slot = pause_clock.first_slot_at_or_after(start_fs)
            span = spec["blocks"] * BLOCK_BITS
            while any(_skp_in_range(case.layouts[lane], 2 * slot - 2 * BLOCK_BITS,
                                    2 * slot + span + 2 * BLOCK_BITS) for lane in lanes):
                slot += 8
            start_fs = pause_clock.slot_time(slot)
        elif align is not None:
            raise ValueError("unknown gap alignment %r" % align)
        gaps.append(Gap(start_fs, length_fs, "drop"))
    return GroupClock(pause_clock.ui_fs, pause_clock.ppm, pause_clock.phase_fs, gaps)


# ----------------------------------------------------------------------------
# Bit errors
# ----------------------------------------------------------------------------
def _inject_errors(case):
    rate = case.scenario["bit_error_rate"]
    for lane in range(NUM_LANES):
        positions = random_error_positions(sub_rng(case.seed, "errors%d" % lane), rate,
                                           case.nbits[lane])
        apply_errors(case.bits[lane], positions)
        for position in positions:
            case.errors.append({"lane": lane, "bit": position, "kind": "random"})

    targeted_rng = sub_rng(case.seed, "targeted")
    for spec in case.scenario["errors"]:
        kind = spec["kind"]
        if kind not in ERROR_KINDS:
            raise ValueError("unknown error kind %r" % kind)
        lane = spec["lane"]
        layout = case.layouts[lane]
        clock = case.clocks[group_of(lane)]
        virtual = _tx_bit_at(clock, int(spec["at_us"] * FS_PER_US)) + layout.lead
        positions = []
        if kind in ("skp_header", "skp_symbol", "skp_end"):
            index = bisect_left(layout.skp_starts, virtual)
            start = layout.skp_starts[index]
            symbols = layout.skp_symbols[index]
            if kind == "skp_header":
                positions.append(start + spec.get("bit", 1))
            elif kind == "skp_symbol":
                symbol = spec.get("symbol", 1)
                if symbol >= symbols - 4:
                    raise ValueError("SKP symbol %d is not an AA symbol" % symbol)
                positions.append(start + 2 + 8 * symbol + spec.get("bit", 0))
            else:
                positions.append(start + 2 + 8 * (symbols - 4) + spec.get("bit", 0))
        else:
            if "skp_offset_blocks" in spec:
                # Counted from the first block after the lane's next SKP set
                index = bisect_left(layout.skp_starts, virtual)
                block = (index + 1) * layout.interval + spec["skp_offset_blocks"]
            else:
                block = _first_block_at(layout, virtual)
            count = spec.get("count", 1)
            done = 0
            while done < count:
                address_block = (layout.first_block + block) % layout.pattern_blocks
                is_os = case.patterns[lane].os_flags[address_block]
                wanted = (address_block == 0 if kind == "align_block" else not is_os)
                if wanted:
                    start = layout.block_start(block)
                    if kind == "header":
                        positions.append(start + spec.get("bit", 0))
                    else:
                        word = spec.get("word")
                        bits = range(128) if word is None else range(32 * word, 32 * word + 32)
                        for bit in targeted_rng.sample(bits, spec.get("bits", 1)):
                            positions.append(start + 2 + bit)
                    done += 1
                block += 1
        for virtual_bit in positions:
            bit = virtual_bit - layout.lead
            if not 0 <= bit < case.nbits[lane]:
                raise ValueError("targeted error outside the lane's bits")
            apply_errors(case.bits[lane], [bit])
            case.errors.append({"lane": lane, "bit": bit, "kind": kind,
                                "time_ns": clock.bit_end_fs(bit) / FS_PER_NS})


def _first_block_at(layout, virtual):
    kind, index, offset = layout.locate(virtual)
    if kind == "skp":
        return (index + 1) * layout.interval
    return index + (1 if offset else 0)


# ----------------------------------------------------------------------------
# Host program
# ----------------------------------------------------------------------------
def _compile_host(case):
    program = case.program
    scenario = case.scenario
    lanes = case.lanes
    mask = sum(1 << lane for lane in lanes)
    registers = {"length": PATTERN_LENGTH_RESET, "warning": WARNING_LEVEL_RESET,
                 "enable": 0}
    case.run_commands = []
    case.snapshot_commands = []
    case.clear_commands = []
    case.reset_commands = []
    case.host_reset_commands = []
    case.host_reset_times = []
    open_all = []

    program.mark("begin")
    command = program.rd(REG_ID)
    program.expect(command, "ID", ID_VALUE)
    command = program.rd(REG_VERSION)
    program.expect(command, "VERSION", VERSION_VALUE)

    for step in scenario["host"]:
        if "at_us" in step:
            program.at(step["at_us"] * 1000)
        op = step["op"]
        if op == "configure":
            enable = int(str(step["enable"]), 16) if "enable" in step else mask
            program.configure(case.patterns, lanes, scenario["pattern_mode"],
                              step.get("alignment_only", False), enable)
            registers["length"] = case.length
            registers["enable"] = enable
        elif op == "run":
            command = program.write_control(run=True)
            case.run_commands.append(command)
            for disturbance in open_all:
                disturbance["end"] = {"cmd": command}
            open_all = []
        elif op == "stop":
            command = program.write_control(run=False)
            disturbance = {"lanes": lanes, "start": {"cmd": command}, "end": None,
                           "relock": True, "reason": "RUN cleared",
                           "deadline_us": scenario["expect"]["realign_us"]}
            case.disturbances.append(disturbance)
            open_all.append(disturbance)
        elif op == "snapshot":
            program.mark("snapshot%d" % len(case.snapshot_commands))
            command = program.write_control(snapshot=True)
            case.snapshot_commands.append(command)
            program.read_counters(step.get("lanes", lanes), len(case.snapshot_commands) - 1)
            _status_reads(case, step)
        elif op == "clear":
            command = program.write_control(clear=True)
            case.clear_commands.append(command)
        elif op == "status":
            _status_reads(case, step)
        elif op == "pattern_length":
            refused = step["refused"]
            registers["length"] = program.pattern_length_write(step["value"],
                                                               registers["length"], refused)
        elif op == "write":
            address = int(str(step["addr"]), 16)
            program.wr(address, int(str(step["data"]), 16))
            if address == REG_WARNING_LEVEL:
                registers["warning"] = int(str(step["data"]), 16)
            elif address == REG_LANE_ENABLE:
                registers["enable"] = int(str(step["data"]), 16) & 0xFFFF
        elif op == "read":
            address = int(str(step["addr"]), 16)
            command = program.rd(address)
            if "expect" in step:
                program.expect(command, step.get("what", "read %04x" % address),
                               int(str(step["expect"]), 16),
                               mask=int(str(step.get("mask", "ffffffff")), 16))
        elif op == "raw_words":
            words = [(int(str(item["word"]), 16), int(item.get("be", 3))) for item in step["words"]]
            words *= int(step.get("repeat", 1))
            program.raw(words, int(str(step["answer_addr"]), 16) if "answer_addr" in step else None)
        elif op == "wait":
            program.wait(step["us"] * 1000)
        elif op == "soft_reset":
            open_all.extend(_soft_reset(case, step, registers))
        elif op == "reset_access":
            open_all.extend(_reset_access(case, step, registers))
        elif op == "pll_lock_low":
            open_all.extend(_pll_lock_low(case, step, registers))
        elif op == "warning_burst":
            _warning_burst(case, step, registers)
        elif op == "cycles":
            _cycles(case, step)
        elif op == "expect_join":
            program.expect_other(kind="join_during", lanes=step["lanes"],
                                 after_ns=step["after_us"] * 1000,
                                 within_ns=step["within_us"] * 1000,
                                 loss_lanes=step["loss_lanes"],
                                 what="lanes %s join while the stopped lanes are in the mask"
                                 % step["lanes"])
        elif op == "trace":
            trigger_lanes = _lane_mask(step.get("lanes"), 0xFFFF)
            program.trace_configure(step.get("sources", []), trigger_lanes,
                                    step.get("pre", 64), step.get("post", 64),
                                    step.get("raw_every", 0),
                                    _os_value(case, step.get("os_value", "0"), trigger_lanes),
                                    int(str(step.get("os_mask", "0")), 16),
                                    _lane_mask(step["skp_lanes"], 0xFFFF)
                                    if "skp_lanes" in step else None)
            if "arm" in step or "stream" in step:
                program.write_trace_control(arm=step.get("arm"), stream=step.get("stream"))
        elif op == "trace_control":
            program.write_trace_control(arm=step.get("arm"), stream=step.get("stream"))
        elif op == "trigger":
            program.write_trace_control(trigger=True)
        elif op == "txe_sweep":
            _txe_sweep(case, step, registers)
        elif op == "trace_status":
            fixed = {name: int(str(value), 16) for name, value in step.get("expect", {}).items()}
            program.read_trace_counters(fixed)
        else:
            raise ValueError("unknown host step %r" % op)

    # A PLL 0 loss keeps a pending host reset, whose pulse waits for the relock
    for command in case.host_reset_commands if case.pll_lock_low else []:
        program.expect_other(kind="host_reset_locked", after_cmd=command,
                             windows=case.pll_lock_low,
                             what="host reset after the SOFT_RESET host write starts with "
                             "PLL 0 locked")

    # Resets of a lock loss belong to the loss, not to a soft-reset write
    for expectation in program.expectations:
        if expectation.get("kind") in ("domain_resets", "reset_pulses"):
            expectation["windows"] = case.pll_lock_low + case.pll1_lock_low
    _pll1_pending_host_reset(case)

    program.mark("final")
    if program.trace_writes:
        # Across several core resets, or inside a race window, the reset rules
        # judge the count rather than a fixed value.
        if scenario["expect"]["records_drop_by_rule"]:
            program.read_trace_counters({})
        else:
            program.read_trace_counters({"RECORDS_DROP": scenario["expect"]["records_dropped"]})
    command = program.rd(REG_CONTROL)
    program.expect(command, "CONTROL at the end", program.control, mask=0x1)
    command = program.rd(REG_LANE_ENABLE)
    program.expect(command, "LANE_ENABLE at the end", registers["enable"], mask=0xFFFF)
    command = program.rd(REG_ERROR_FLAGS)
    program.expect(command, "ERROR_FLAGS at the end",
                   _overflow_flags(case, scenario["expect"]["error_flags"], "the end"),
                   mask=0xF)
    program.end()

    for disturbance in open_all:
        disturbance["end"] = {"ns": case.sim_end_fs / FS_PER_NS}
        disturbance["relock"] = False

    if case.pattern_writes and case.snapshot_commands and \
            min(case.snapshot_commands) < max(write["cmd"] for write in case.pattern_writes):
        raise ValueError("counters read before a pattern write would be judged on the new words")

    # Reset counts run up to the next soft reset
    for expectation in program.expectations:
        if expectation.get("kind") in ("reset_pulses", "domain_resets"):
            later = [command for command in case.reset_commands
                     if command > expectation["after_cmd"]]
            expectation["until_cmd"] = later[0] if later else None

    if program.time_ns > case.sim_end_fs / FS_PER_NS:
        raise ValueError("host steps need about %.0f us, past the end of the run"
                         % (program.time_ns / 1000))


# ----------------------------------------------------------------------------
# Periodic usb_txe_n against lone answers and a record's last chunk
# ----------------------------------------------------------------------------
# An answer's pattern starts this long before its request, one edge later per phase, and
# usb_txe_n stays low for the gap before the next window, so that an answer or a record
# held past its bound still leaves before the next request.
TXE_LEAD_NS = 1000
TXE_GAP_NS = 1000
TXE_ANSWER_WORDS = {"write": 2, "read": 4}
# A streamed record's pattern starts this long after its trigger request, so that the
# trigger's answer has left with usb_txe_n low and the record's first chunk is still about
# 18 us away.
TXE_STREAM_DELAY_NS = 1000


def _txe_sweep(case, step, registers):
    program = case.program
    kind = step["answer"]
    levels = check_levels(step["levels"]) if "levels" in step else None
    if levels is None:
        high = int(step["high"])
        if high < 2:
            raise ValueError("the bridge holds usb_txe_n high for at least two edges")
        period = high + 1
        runs = {"high": [high, high], "low": [1, 1]}
        shape = {"high": high}
        name = "%d" % high
        under = "1 low and %d high edges" % high
        sweep = "%s, %d high" % (kind, high)
    else:
        if "high" in step:
            raise ValueError("a txe_sweep gives either high or levels")
        period = len(levels)
        runs = {"levels": levels}
        shape = {"levels": levels}
        name = levels
        under = levels
        sweep = "%s, %s" % (kind, levels)
    kinds = ("write", "read", "last_chunk") + (("stream",) if levels else ())
    if kind not in kinds or "at_us" not in step:
        raise ValueError("a txe_sweep needs at_us and an answer of %s" % ", ".join(kinds))
    spacing_ns = int(round(step["spacing_us"] * 1000))
    first_ns = int(round(step["at_us"] * 1000))
    edge_ns = USB_CLK_PERIOD_FS // FS_PER_NS
    label = {"write": "WRITE answer", "read": "READ answer",
             "last_chunk": "record's last chunk", "stream": "streamed record"}[kind]

    if kind in TXE_ANSWER_WORDS:
        bound_ns = answer_bound_ns(period, TXE_ANSWER_WORDS[kind], levels)
        if spacing_ns - TXE_LEAD_NS - TXE_GAP_NS < bound_ns + 1000:
            raise ValueError("txe_sweep spacing leaves less than 1 us past the bound of %.0f ns"
                             % bound_ns)
    program.mark("txe_sweep_%s_%s" % (kind, name))
    if kind == "stream":
        _txe_stream(case, step, levels, first_ns, spacing_ns, label)
        return
    for offset in range(period):
        base_ns = first_ns + offset * spacing_ns
        program.at(base_ns)
        what = "%s under %s, pattern start %d" % (label, under, offset)
        if kind == "last_chunk":
            start_ns = base_ns
            window = {"start_ns": start_ns, "end_ns": base_ns + spacing_ns - TXE_GAP_NS}
            window.update(runs)
            window["last_word_at"] = offset
            case.txe_windows.append(window)
            program.write_trace_control(trigger=True)
            program.expect_other(kind="txe_last_chunk", window_start_ns=start_ns, **shape,
                                 phase=offset, sweep=sweep, what=what)
            continue

        start_ns = base_ns - TXE_LEAD_NS + offset * edge_ns
        window = {"start_ns": start_ns, "end_ns": base_ns + spacing_ns - TXE_LEAD_NS - TXE_GAP_NS}
        window.update(runs)
        case.txe_windows.append(window)
        if kind == "write":
            registers["os_mask"] = 0x5A000000 | (period - 1) << 8 | offset
            command = program.trace_write(REG_OS_MATCH_MASK, registers["os_mask"])
        else:
            if "os_mask" not in registers:
                raise ValueError("a read sweep reads back the last value of a write sweep")
            command = program.rd(REG_OS_MATCH_MASK)
            program.expect(command, "OS_MATCH_MASK read under %s" % under, registers["os_mask"])
        program.expect_other(kind="txe_answer", cmd=command, window_start_ns=start_ns, **shape,
                             words=TXE_ANSWER_WORDS[kind], sweep=sweep, what=what)
    program.expect_other(kind="txe_phases", sweep=sweep, period=period,
                         what="every phase of %s reached by the %s" % (under, label))


def _txe_stream(case, step, levels, first_ns, spacing_ns, label):
    """Register triggers whose records stream under the levels from a random phase.

    Each pattern starts at a random low edge of the period, which decides the order of
    its high runs, and a random number of edges below the period after the delay."""
    program = case.program
    period = len(levels)
    edge_ns = USB_CLK_PERIOD_FS // FS_PER_NS
    lows = [edge for edge, level in enumerate(levels) if level == "L"]
    records = step.get("records", 1)
    if not isinstance(records, int) or records < 1:
        raise ValueError("a stream sweep sends at least one record")
    rng = sub_rng(case.seed, "txe_stream_%d" % first_ns)
    for index in range(records):
        base_ns = first_ns + index * spacing_ns
        first_low = rng.choice(lows)
        delay = rng.randrange(period)
        rotated = levels[first_low:] + levels[:first_low]
        start_ns = base_ns + TXE_STREAM_DELAY_NS + delay * edge_ns
        case.txe_windows.append({"start_ns": start_ns, "end_ns": base_ns + spacing_ns - TXE_GAP_NS,
                                 "levels": rotated})
        program.at(base_ns)
        program.write_trace_control(trigger=True)
        program.expect_other(kind="txe_stream", window_start_ns=start_ns, levels=rotated,
                             what="%s %d under %s, from edge %d, %d edges late"
                             % (label, index, levels, first_low, delay))


def _os_value(case, value, trigger_lanes):
    """An OS_MATCH_VALUE, or with "auto" the first word of the first ordered-set
    block of the lowest trigger lane's pattern."""
    if value != "auto":
        return int(str(value), 16)
    lane = (trigger_lanes & -trigger_lanes).bit_length() - 1
    pattern = case.patterns[lane]
    blocks = [block for block, is_os in enumerate(pattern.os_flags) if is_os]
    if not blocks:
        raise ValueError("os_value auto needs os_blocks in the pattern")
    return pattern.words[blocks[0] * WORDS_PER_BLOCK]


def _lane_mask(lanes, default):
    if lanes is None:
        return default
    if isinstance(lanes, str):
        return int(lanes, 16)
    return sum(1 << lane for lane in lanes)


def _status_reads(case, step):
    program = case.program
    command = program.rd(REG_LANE_IN_SYNC)
    if step.get("in_sync", True):
        program.expect_other(kind="in_sync", cmd=command, what="LANE_IN_SYNC")
    command = program.rd(REG_ERROR_FLAGS)
    program.expect(command, "ERROR_FLAGS",
                   _overflow_flags(case, step.get("error_flags", 0),
                                   "the read at %.1f us" % (program.time_ns / 1000)),
                   mask=0xF)
    command = program.rd(REG_HANDSHAKE)
    handshake = step.get("handshake")
    if handshake:
        code, state = {"READY": HANDSHAKE_READY, "WARNING": HANDSHAKE_WARNING,
                       "BUSY": HANDSHAKE_BUSY, "OUT_OF_SYNC": HANDSHAKE_OUT_OF_SYNC,
                       "ERROR": HANDSHAKE_ERROR}[handshake]
        program.expect(command, "HANDSHAKE %s" % handshake, code | state << 4, mask=0x7F)
    program.rd(REG_GROUP_STATUS)


def _soft_reset(case, step, registers):
    program = case.program
    domain = step["domain"]
    if domain not in DOMAINS:
        raise ValueError("unknown reset domain %r" % domain)
    hammer_ns = step.get("hammer_us", 8.0) * 1000
    lanes = case.lanes
    opened = []

    program.mark("reset_%s%s" % (domain, step.get("group", "")))
    if "txe_stall_us" in step:
        if "at_us" not in step:
            raise ValueError("a bridge stall across a soft reset needs the step's at_us")
        start_ns = int(round(step["at_us"] * 1000))
        case.txe_stall.append([start_ns, start_ns + int(round(step["txe_stall_us"] * 1000))])
    if domain == "core":
        command = program.wr(REG_SOFT_RESET, SOFT_RESET_CORE)
        _reset_write_checks(case, command, "core")
        hammer = program.hammer_rd(REG_LANE_ENABLE, hammer_ns)
        program.expect_other(kind="hammer", cmd=hammer, mode="old_then_default",
                             old=registers["enable"], default=0, mask=0xFFFF,
                             what="LANE_ENABLE across the core reset")
        for address, value, name in (
                (REG_CONTROL, 0, "CONTROL"), (REG_LANE_ENABLE, 0, "LANE_ENABLE"),
                (REG_PATTERN_LENGTH, PATTERN_LENGTH_RESET, "PATTERN_LENGTH"),
                (REG_WARNING_LEVEL, WARNING_LEVEL_RESET, "WARNING_LEVEL"),
                (REG_ERROR_FLAGS, 0, "ERROR_FLAGS"), (REG_LANE_IN_SYNC, 0, "LANE_IN_SYNC"),
                (REG_PATTERN_SELECT, 0, "PATTERN_SELECT"), (REG_PATTERN_TAGS, 0, "PATTERN_TAGS"),
                (REG_ALIGN_STATUS, 0, "ALIGN_STATUS")):
            read = program.rd(address)
            program.expect(read, "%s default after the core reset" % name, value)
        opened.append(_core_reset_effects(case, command, registers))
        for group in range(NUM_GROUPS):
            program.expect_other(kind="reset_pulses", group=group, after_cmd=command,
                                 count=1, what="group %d reset once by the core reset" % group)
        program.control = 0
        program.trace_control = 0
        registers.update(length=PATTERN_LENGTH_RESET, warning=WARNING_LEVEL_RESET, enable=0)
        disturbance = {"lanes": lanes, "start": {"cmd": command}, "end": None,
                       "relock": True, "reason": "core reset"}
        case.disturbances.append(disturbance)
        opened.append(disturbance)
    else:
        if domain == "group":
            group = step["group"]
            bits = SOFT_RESET_GROUP0 << group
        else:
            bits = SOFT_RESET_SDRAM if domain == "sdram" else SOFT_RESET_HOST
        scheduled_ns = program.time_ns
        command = program.wr(REG_SOFT_RESET, bits)
        _reset_write_checks(case, command, domain)
        if domain == "group":
            hammer = program.hammer_rd(REG_GROUP_STATUS, hammer_ns)
            program.expect_other(kind="hammer", cmd=hammer, mode="pulse", bit=4 + group,
                                 what="GROUP_STATUS in-reset bit of group %d" % group)
            group_lanes = [lane for lane in lanes if group_of(lane) == group]
            case.disturbances.append({"lanes": group_lanes, "start": {"cmd": command},
                                      "end": {"release": group, "after_cmd": command},
                                      "relock": True, "reason": "group %d reset" % group})
            for other in range(NUM_GROUPS):
                program.expect_other(kind="reset_pulses", group=other, after_cmd=command,
                                     count=1 if other == group else 0,
                                     what="group %d resets after the group %d reset"
                                     % (other, group))
        else:
            hammer = program.hammer_rd(REG_ID, hammer_ns)
            program.expect_other(kind="hammer", cmd=hammer, mode="constant", value=ID_VALUE,
                                 lost_allowed=2 if domain == "host" else 0,
                                 what="ID across the %s reset" % domain)
            if domain == "host":
                program.expect_other(kind="first_after_reset", cmd=hammer, after_cmd=command,
                                     what="read waiting at the host reset release taken at once")
            for other in range(NUM_GROUPS):
                program.expect_other(kind="reset_pulses", group=other, after_cmd=command,
                                     count=0, what="group %d untouched by the %s reset"
                                     % (other, domain))
        if domain == "host":
            case.host_reset_commands.append(command)
            case.host_reset_times.append((command, scheduled_ns))
        read = program.rd(REG_CONTROL)
        program.expect(read, "CONTROL kept across the %s reset" % domain, program.control)
        read = program.rd(REG_LANE_ENABLE)
        program.expect(read, "LANE_ENABLE kept across the %s reset" % domain,
                       registers["enable"], mask=0xFFFF)
        read = program.rd(REG_WARNING_LEVEL)
        program.expect(read, "WARNING_LEVEL kept across the %s reset" % domain,
                       registers["warning"], mask=0x3FF)
    case.reset_commands.append(command)
    return opened


def _pll1_pending_host_reset(case):
    """A PLL 1 loss while a host soft reset waits resets the host domain itself and may
    cut the write's answer. Whether the pending pulse still follows after the relock is
    not stated, so the host count after such a write is not judged."""
    program = case.program
    for command, scheduled_ns in case.host_reset_times:
        cut = [window for window in case.pll1_lock_low
               if scheduled_ns <= window[0] <= scheduled_ns + PENDING_CUT_US * 1000]
        if not cut:
            continue
        for expectation in program.expectations:
            if expectation.get("cmd") == command and expectation["kind"] == "acknowledged":
                expectation["lost_allowed"] = True
            elif expectation.get("after_cmd") == command and expectation["kind"] == "domain_resets":
                expectation["host"] = None
        for expectation in program.expectations:
            if expectation.get("kind") == "hammer" and expectation["cmd"] == command + 1:
                expectation["lost_allowed"] = 4
        program.expect_other(kind="host_reset_after_pll1", after_cmd=command, window=cut[0],
                             what="host reset after the SOFT_RESET host write starts with "
                             "both PLLs locked, apart from the PLL 1 loss itself")


def _reset_write_checks(case, command, domain):
    program = case.program
    program.expect_other(kind="acknowledged", cmd=command,
                         what="SOFT_RESET %s write acknowledged once" % domain)
    program.expect_other(kind="domain_resets", after_cmd=command,
                         core=int(domain == "core"), host=int(domain == "host"),
                         what="core and host resets after the %s reset write" % domain)


def _core_reset_effects(case, command, registers):
    """Group pulses, register defaults and lane disturbance of one core reset."""
    program = case.program
    for group in range(NUM_GROUPS):
        program.expect_other(kind="reset_pulses", group=group, after_cmd=command,
                             count=1, what="group %d reset once by the core reset" % group)
    program.control = 0
    registers.update(length=PATTERN_LENGTH_RESET, warning=WARNING_LEVEL_RESET, enable=0)
    disturbance = {"lanes": case.lanes, "start": {"cmd": command}, "end": None,
                   "relock": True, "reason": "core reset"}
    case.disturbances.append(disturbance)
    return disturbance


def _reset_access(case, step, registers):
    """An access issued right after a core soft-reset write, which must run after the reset."""
    program = case.program
    form = step["form"]
    delay_ns = int(step.get("delay_ns", 0))
    program.mark("reset_access_%s_%d" % (form, delay_ns))
    if form == "read":
        before = int(str(step.get("warning", "55")), 16)
        if before == WARNING_LEVEL_RESET:
            raise ValueError("the WARNING_LEVEL written before the reset must differ from its default")
        program.wr(REG_WARNING_LEVEL, before)
    elif form != "write":
        raise ValueError("unknown reset access form %r" % form)

    command = program.wr(REG_SOFT_RESET, SOFT_RESET_CORE)
    _reset_write_checks(case, command, "core")
    disturbance = _core_reset_effects(case, command, registers)
    if delay_ns:
        program.wait(delay_ns)

    if form == "write":
        lane = int(step.get("lane", 0))
        word = int(str(step["word"]), 16)
        if step["data"] == "derived":
            data = _legal_pattern_word(case, lane, word)
        else:
            data = int(str(step["data"]), 16)
        select = program.wr(REG_PATTERN_SELECT, lane | word << 16)
        written = program.wr(REG_PATTERN_DATA, data)
        read = program.rd(REG_PATTERN_SELECT)
        program.expect(read, "PATTERN_SELECT one word on after a write %d ns behind the core "
                       "reset write" % delay_ns, lane | (word + 1) % 512 << 16)
        for access, name in ((select, "PATTERN_SELECT"), (written, "PATTERN_DATA")):
            program.expect_other(kind="after_reset", cmd=access, reset_cmd=command,
                                 what="%s write %d ns behind the core reset write "
                                 "acknowledged after the reset" % (name, delay_ns))
        case.pattern_writes.append({"lane": lane, "word": word, "data": data, "cmd": written})
    else:
        read = program.rd(REG_WARNING_LEVEL)
        program.expect(read, "WARNING_LEVEL read %d ns behind the core reset write is the "
                       "default" % delay_ns, WARNING_LEVEL_RESET, mask=0x3FF)
        program.expect_other(kind="after_reset", cmd=read, reset_cmd=command,
                             what="WARNING_LEVEL read %d ns behind the core reset write "
                             "answered after the reset" % delay_ns)
    case.reset_commands.append(command)
    return [disturbance]


def _legal_pattern_word(case, lane, word):
    """A word drawn from the seed that differs from the one it replaces and keeps
    the lane's pattern legal after the writes before it."""
    pattern = Pattern(case.patterns[lane].words, case.patterns[lane].os_flags)
    for write in case.pattern_writes:
        if write["lane"] == lane:
            pattern.words[write["word"]] = write["data"]
    rng = sub_rng(case.seed, "pattern_write/%d/%x" % (lane, word))
    for _ in range(1000):
        data = rng.getrandbits(32)
        if data == pattern.words[word]:
            continue
        pattern.words[word] = data
        if not block_start_violations(pattern) and not uniqueness_violations(pattern):
            return data
    raise ValueError("no legal pattern word found for lane %d word %x" % (lane, word))


def _pll_lock_low(case, step, registers):
    """PLL lock forced low from outside, which resets the core with no register write.
    A PLL 1 loss also resets the host domain."""
    pll = int(step.get("pll", 0))
    if pll not in (0, 1):
        raise ValueError("pll_lock_low takes PLL 0 or 1")
    windows = case.pll1_lock_low if pll else case.pll_lock_low
    start_ns = int(round(step["start_us"] * 1000))
    end_ns = start_ns + int(round(step["length_us"] * 1000))
    if windows and start_ns <= windows[-1][1]:
        raise ValueError("PLL lock windows must come in order and apart")
    windows.append([start_ns, end_ns])
    case.program.control = 0
    case.program.trace_control = 0
    registers.update(length=PATTERN_LENGTH_RESET, warning=WARNING_LEVEL_RESET, enable=0)
    if pll:
        case.program.expect_other(kind="pll1_loss", window=[start_ns, end_ns],
                                  what="PLL 1 lock loss at %d ns resets the host and core "
                                  "domains and leaves the SDRAM domain" % start_ns)
    disturbance = {"lanes": case.lanes, "start": {"ns": start_ns}, "end": None,
                   "relock": True, "reason": "PLL %d lock loss at %d ns" % (pll, start_ns)}
    case.disturbances.append(disturbance)
    return [disturbance]


def _warning_burst(case, step, registers):
    """WARNING_LEVEL writes of distinct values, each read back at once."""
    program = case.program
    first = int(str(step.get("first", "100")), 16)
    stride = int(step.get("stride", 1))
    values = [(first + index * stride) & 0x3FF for index in range(step["count"])]
    if len(set(values)) != len(values) or WARNING_LEVEL_RESET in values:
        raise ValueError("burst values must be distinct and differ from the default")
    program.mark("warning_burst")
    for index, value in enumerate(values):
        write = program.wr(REG_WARNING_LEVEL, value)
        read = program.rd(REG_WARNING_LEVEL)
        program.expect_other(kind="readback", write_cmd=write, cmd=read, value=value,
                             default=WARNING_LEVEL_RESET, mask=0x3FF,
                             what="WARNING_LEVEL read after burst write %d" % index)
    registers["warning"] = values[-1]


def _cycles(case, step):
    """Two snapshots of the core cycle counter some microseconds apart."""
    program = case.program
    program.mark("cycles")
    reads = []
    for index in range(2):
        if index:
            program.wait(step.get("us", 10.0) * 1000)
        case.snapshot_commands.append(program.write_control(snapshot=True))
        reads.append(program.rd(REG_CYCLES_LO))
    count = len(case.snapshot_commands)
    program.expect_other(kind="cycles", cmd=reads[0], second_cmd=reads[1],
                         snapshots=[count - 2, count - 1],
                         what="CYCLES_LO counts every core cycle between two snapshots")


# ----------------------------------------------------------------------------
# Predictions
# ----------------------------------------------------------------------------
# ----------------------------------------------------------------------------
# Elastic buffer overflow
# ----------------------------------------------------------------------------
# Writes start at block lock, which follows the power-on resets and the
# block-lock budget of 30 us.
WRITE_START_LATEST_US = 60.0
# Look-ahead queue, read in flight and pointer crossings
OVERFLOW_SLACK_WORDS = 8


def _predict_overflows(case):
    """Lane -> (earliest, latest) time in fs at which its elastic buffer first
    drops a word, for lanes whose words arrive faster than one per core cycle.

    A buffer pops at most one word per core cycle, so such a lane fills up
    whatever the deletion controller does. The bounds assume that the buffer
    pops on every cycle while it holds a word, which holds for a lane outside
    the mask and for one alone in it, so only one enabled lane is allowed.
    """
    cycle_fs = CORE_CYCLE_NS * FS_PER_NS
    overflows = {}
    for lane in range(NUM_LANES):
        clock = case.clocks[group_of(lane)]
        # A word takes 16 slots of its pair at least
        if 16 * clock.ui_fs >= cycle_fs:
            continue
        content = lane_content(case.bits[lane], case.layouts[lane], clock,
                               case.nbits[lane], keep_skp=True)
        times = [clock.bit_end_fs(bit) for bit in content.end_bits]
        if len(times) < 2 or (len(times) - 1) * cycle_fs <= times[-1] - times[0]:
            continue
        if lane in case.lanes and (clock.gaps or len(case.lanes) > 1):
            raise ValueError("lane %d fills its elastic buffer faster than the core clock "
                             "drains it, which the model predicts only for one enabled "
                             "lane and a group clock without gaps" % lane)
        earliest = None
        fill = 0.0
        for before, time in zip([times[0]] + times, times):
            fill = max(0.0, fill - (time - before) / cycle_fs) + 1
            if fill >= EB_DEPTH - OVERFLOW_SLACK_WORDS:
                earliest = time
                break
        start = times[0] + WRITE_START_LATEST_US * FS_PER_US
        first = bisect_left(times, start)
        latest = None
        for index in range(first, len(times)):
            if index - first + 1 - (times[index] - start) / cycle_fs >= EB_DEPTH + OVERFLOW_SLACK_WORDS:
                latest = times[index]
                break
        if earliest is not None:
            overflows[lane] = (earliest, latest)
    return overflows


def _overflow_flags(case, flags, where):
    """ERROR_FLAGS of a read, whose overflow bit must agree with the prediction. Only a
    lane enabled in LANE_ENABLE sets the bit."""
    time_fs = case.program.time_ns * FS_PER_NS
    enabled = [bounds for lane, bounds in case.overflows.items() if lane in case.lanes]
    earliest = [bounds[0] for bounds in enabled]
    latest = [bounds[1] for bounds in enabled if bounds[1] is not None]
    possible = bool(earliest) and min(earliest) <= time_fs
    certain = bool(latest) and min(latest) <= time_fs
    if possible and not certain:
        raise ValueError("an elastic buffer may or may not have overflowed by %s, "
                         "earliest at %.1f us" % (where, min(earliest) / FS_PER_US))
    if bool(flags & ERROR_OVERFLOW) != certain:
        raise ValueError("ERROR_FLAGS bit 1 at %s must be %d, since an elastic buffer "
                         "overflow is %s" % (where, int(certain),
                                             "certain by then" if certain else
                                             "not possible by then"))
    return flags


def _predict(case):
    """Alignment outcome per lane and the disturbance of every gap."""
    length = case.length
    runs = case.run_commands
    if not runs:
        raise ValueError("the host steps never set RUN")
    # Content offsets barely move, so any instant before the first pause serves.
    first_pause = min([gap.start_fs for clock in case.clocks for gap in clock.gaps
                       if gap.kind == "pause"] + [case.sim_end_fs])
    reference_fs = min(first_pause, 20 * FS_PER_US)
    positions = {lane: content_position(case.layouts[lane], case.clocks[group_of(lane)],
                                        reference_fs, length)
                 for lane in case.lanes}
    outcome = predict_alignment(positions, length)[1]
    for lane, (offset, verdict) in outcome.items():
        if verdict == "uncertain":
            case.problems.append("lane %d: alignment offset %.1f words is too close to "
                                 "the window edge" % (lane, offset))
        case.predictions[lane] = {"offset": round(offset, 2), "aligned": verdict == "aligned"}

    for group, clock in enumerate(case.clocks):
        group_lanes = [lane for lane in case.lanes if group_of(lane) == group]
        # Pauses that add up past the alignment window leave the group out of sync for
        # good, so a scenario can leave the paused group's sync unjudged.
        free = case.scenario["groups"][group].get("pause_sync") == "free"
        for gap in clock.gaps:
            end_ns = gap.end_fs / FS_PER_NS
            relock = True
            item = {}
            if gap.kind == "pause" and free:
                relock = "free"
                item["deadline_us"] = (case.sim_end_fs - gap.end_fs) / FS_PER_US
            elif gap.kind == "pause" and gap.end_fs - gap.start_fs > SHORT_PAUSE_FS:
                relock = _predict_rejoin(case, group_lanes, gap, positions, outcome)
            if gap.kind == "pause" and gap.end_fs - gap.start_fs <= SHORT_PAUSE_FS:
                item["short"] = True
            item.update({
                "lanes": group_lanes, "start": {"ns": gap.start_fs / FS_PER_NS},
                "end": {"ns": end_ns}, "relock": relock,
                "reason": "%s gap of group %d" % (gap.kind, group)})
            case.disturbances.append(item)

    for lane, (earliest_fs, _) in sorted(case.overflows.items()):
        if lane in case.lanes:
            case.disturbances.append({
                "lanes": [lane], "start": {"ns": earliest_fs / FS_PER_NS},
                "end": {"ns": case.sim_end_fs / FS_PER_NS}, "relock": False,
                "reason": "elastic buffer overflow of lane %d" % lane})

    for spec in case.scenario["errors"]:
        if spec["kind"] == "align_block" and spec.get("count", 1) >= 2 and spec.get("bits", 1) > 16:
            lane = spec["lane"]
            times = [error["time_ns"] for error in case.errors
                     if error["lane"] == lane and error["kind"] == "align_block"]
            case.disturbances.append({
                "lanes": [lane], "start": {"ns": min(times)}, "end": {"ns": max(times)},
                "relock": True, "reason": "alignment block corrupted twice"})


def _predict_rejoin(case, group_lanes, gap, positions, outcome):
    length = case.length
    settle_fs = gap.end_fs + int(REJOIN_SETTLE_US * FS_PER_US)
    running = [lane for lane in case.lanes
               if outcome[lane][1] == "aligned" and lane not in group_lanes]
    verdicts = set()
    for lane in group_lanes:
        now = content_position(case.layouts[lane], case.clocks[group_of(lane)],
                               settle_fs, length)
        offsets = []
        for other in running:
            other_now = content_position(case.layouts[other], case.clocks[group_of(other)],
                                         settle_fs, length)
            offsets.append(signed_offset(now - other_now + outcome[other][0], length))
        if not offsets:
            continue
        low = min(abs(offset) for offset in offsets)
        high = max(abs(offset) for offset in offsets)
        if high <= 32 - 6:
            verdicts.add(True)
        elif low >= 32 + 6:
            verdicts.add(False)
        else:
            case.problems.append("lane %d: rejoin offset after the pause is %.1f to %.1f "
                                 "words, too close to the window edge" % (lane, low, high))
            verdicts.add(True)
    if len(verdicts) > 1:
        case.problems.append("lanes of one group disagree on rejoining after a pause")
    return verdicts != {False}
