# ============================================================================
# gen.py : pin-level test case generator
# ============================================================================
"""Scenario file (JSON), keys with defaults in brackets:

  name, seed, pattern_length, sim_end_us     required, plus an optional description
  lanes                 enabled lanes [all 16]
  pattern_mode          "shared" body with per-lane alignment blocks, or "lane" [shared]
  os_blocks             ordered-set blocks per pattern [0]
  skp_interval          pattern blocks between SKP sets [128]
  skp_lane_debt         bound in symbols of a lane's SKP lengths against its
                        group's, 0 gives every lane its group's lengths [8]
  skp_lane_change       chance that a lane departs from its group's length at a set [1]
  skew_symbols          16 content offsets, or {"spread": S, "extremes": [a, b]}
  skew_limit_symbols    refuse the case when two enabled lanes are ever further
                        apart in time than this many symbols [no limit]
  start_block           pattern block at the virtual stream start [random]
  groups                4 x {"ppm", "phase_ps", "gaps": [{"start_us", "length_us" or
                        "blocks", "kind": "drop"|"pause", "align": "mid_block"|"lock_safe"}],
                        "pause_sync": "free" leaves the group's sync after its pauses
                        unjudged}
  bit_error_rate        random errors per bit [0]
  errors                [{"kind": header|skp_header|skp_symbol|skp_end|align_block|data,
                        "lane", "at_us", "bit", "symbol", "bits", "count", "word",
                        "skp_offset_blocks"}]; a data error's bits lie in "word"
                        of the block, which "skp_offset_blocks" counts from the
                        first block after the next SKP set
  skp_force             [{"lane", "at_us", "count", "symbols"}]
  host                  steps {"op", "at_us"}: configure, run, stop, snapshot, clear,
                        status, pattern_length, write, read, wait, soft_reset,
                        reset_access, pll_lock_low, warning_burst, cycles, expect_join,
                        trace (its "skp_lanes" writes SKP_LANES), trace_control,
                        trigger, trace_status; pll_lock_low takes "start_us",
                        "length_us" and "pll" (0 or 1) [0]
  trig_pulses           pulses on trig_in [none]: {"at_us", "width_ns", "count",
                        "period_us"} or {"poisson_khz", "from_us", "to_us", "width_ns"}
  resync_pulses         pulses on resync_in, the same forms [none]
  txe_patterns          usb_txe_n runs in place of the bridge's random stalls [none]:
                        {"from_us", "to_us", "high": [min, max], "low": [min, max]} in edges,
                        or {"from_us", "to_us", "levels": "LHHLHHH"}, one period of levels
                        repeated edge by edge
  host step txe_sweep   {"at_us", "answer": write|read|last_chunk, "high", "spacing_us"}:
                        one low edge and "high" high edges met at every phase by a lone
                        OS_MATCH_MASK write, a read of it, or a register trigger's last chunk;
                        "levels" in place of "high" gives the period's levels, and with
                        levels an answer of stream sends "records" register triggers
                        [1], each record met whole by the levels from a random phase
  host_timeout_us       the bridge model's answer time-out [20]
  hammer_timeout_us     the bridge model's time-out of a hammered read [8]
  host_stall_per_mille  chance per cycle that the bridge model starts a random
                        usb_rxf_n or usb_txe_n stall [30]
  expect                {"latency_us", "latency_run_us", "eb_max_fill", "relock_us", "initial_us",
                        "realign_us", "error_flags", "records", "raw_records",
                        "truncated_records", "closed_records", "rejected_triggers",
                        "record_sources", "stamps_across_wrap",
                        "records_dropped", "records_drop_by_rule", "tts_follows_trace",
                        "tts_at", "raw_skp_sets"}
"""

import argparse
import json
import math
import os
import sys

from .constants import (
    FS_PER_NS, NUM_LANES, REF_CLK_PERIOD_FS, USB_CLK_PERIOD_FS,
)
from .convergence import needed_end_ns
from .scenario import build_case, load_scenario
from .txe_check import check_levels

MODEL_VERSION = 1
LENGTHEN_TRIES = 4
LENGTHEN_STEP_US = 5


def txe_window(item):
    window = {"start_ns": int(round(item["from_us"] * 1000)), "end_ns": int(round(item["to_us"] * 1000))}
    if "levels" in item:
        if "high" in item or "low" in item:
            raise ValueError("a usb_txe_n window gives either levels or high and low runs")
        window["levels"] = check_levels(item["levels"])
    else:
        window["high"] = item["high"]
        window["low"] = item["low"]
    return window


def txe_windows(case):
    windows = [txe_window(item) for item in case.scenario["txe_patterns"]]
    windows = sorted(windows + case.txe_windows, key=lambda window: window["start_ns"])
    for earlier, later in zip(windows, windows[1:]):
        if later["start_ns"] < earlier["end_ns"]:
            raise ValueError("usb_txe_n pattern windows overlap at %d ns" % later["start_ns"])
    return windows


def case_json(case):
    result = {
        "name": case.scenario["name"],
        "seed": case.seed,
        "pattern_length": case.length,
        "sim_end_ns": case.sim_end_fs // FS_PER_NS,
        "groups": [clock.to_json() for clock in case.clocks],
        "ref_clk_period_fs": REF_CLK_PERIOD_FS,
        "usb_clk_period_fs": USB_CLK_PERIOD_FS,
        "lanes_enabled": case.lanes,
        "lane_bits": case.nbits,
        "model_version": MODEL_VERSION,
        "trig_pulses": case.pulses["trig_pulses"],
        "resync_pulses": case.pulses["resync_pulses"],
    }
    if case.pll_lock_low:
        result["pll_lock_low"] = case.pll_lock_low
    if case.pll1_lock_low:
        result["pll1_lock_low"] = case.pll1_lock_low
    if case.txe_stall:
        result["txe_stall"] = case.txe_stall
    windows = txe_windows(case)
    if windows:
        result["txe_pattern"] = windows
    if "host_timeout_us" in case.scenario:
        result["host_timeout_ns"] = int(round(case.scenario["host_timeout_us"] * 1000))
    if "hammer_timeout_us" in case.scenario:
        result["hammer_timeout_ns"] = int(round(case.scenario["hammer_timeout_us"] * 1000))
    if "host_stall_per_mille" in case.scenario:
        result["host_stall_per_mille"] = int(case.scenario["host_stall_per_mille"])
    return result


def expect_json(case):
    random_errors = sum(1 for error in case.errors if error["kind"] == "random")
    return {
        "model_version": MODEL_VERSION,
        "scenario": case.scenario,
        "lanes": case.lanes,
        "patterns": [pattern.to_json() for pattern in case.expected_patterns],
        "layouts": [layout.to_json() for layout in case.layouts],
        "skews": case.skews,
        "largest_skew": case.largest_skew,
        "predictions": {str(lane): value for lane, value in case.predictions.items()},
        "disturbances": case.disturbances,
        "expectations": case.program.expectations,
        "run_commands": case.run_commands,
        "snapshot_commands": case.snapshot_commands,
        "clear_commands": case.clear_commands,
        "reset_commands": case.reset_commands,
        "host_commands": len(case.program.lines),
        "content_digests": [content.digest() for content in case.contents],
        "random_errors": random_errors,
        "targeted_errors": [error for error in case.errors if error["kind"] != "random"],
        "trace_writes": case.program.trace_writes,
        "register_writes": case.program.register_writes,
    }


def write_case(case, directory):
    os.makedirs(directory, exist_ok=True)
    with open(os.path.join(directory, "case.json"), "w") as handle:
        json.dump(case_json(case), handle, indent=1)
        handle.write("\n")
    for lane in range(NUM_LANES):
        with open(os.path.join(directory, "lane_%02d.bits" % lane), "wb") as handle:
            handle.write(bytes(case.bits[lane][:case.nbits[lane] // 8]))
    with open(os.path.join(directory, "host.txt"), "w") as handle:
        handle.write(case.program.text())
    with open(os.path.join(directory, "expect.json"), "w") as handle:
        json.dump(expect_json(case), handle, indent=1)
        handle.write("\n")


def main(argv=None):
    parser = argparse.ArgumentParser(prog="manresa_model.gen")
    parser.add_argument("--scenario", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed-offset", type=int, default=0,
                        help="added to the scenario's seed, for seed sweeps")
    arguments = parser.parse_args(argv)

    try:
        scenario = load_scenario(arguments.scenario)
        scenario["seed"] += arguments.seed_offset
        case = build_case(scenario)

        # A longer run keeps the traffic sent so far, so the pins can only come
        # within the specification later or leave it again.
        for _ in range(LENGTHEN_TRIES):
            needed = needed_end_ns(case)
            if needed is None:
                break
            written = scenario["sim_end_us"]
            scenario["sim_end_us"] = LENGTHEN_STEP_US * math.ceil(needed / 1000 / LENGTHEN_STEP_US)
            print("gen: run lengthened from %s to %d us, so that the lanes are judged 100 us "
                  "after the pins meet the specification" % (written, scenario["sim_end_us"]))
            case = build_case(scenario)
        txe_windows(case)
    except (ValueError, KeyError) as error:
        print("gen: %s: %s" % (arguments.scenario, error), file=sys.stderr)
        return 1
    if case.problems:
        for problem in case.problems:
            print("gen: %s" % problem, file=sys.stderr)
        return 1
    write_case(case, arguments.out)
    print("gen: %s: %d lanes, %d host commands, %d random and %d targeted errors, "
          "largest skew %.2f symbols (lanes %d and %d at %.1f us)"
          % (case.scenario["name"], len(case.lanes), len(case.program.lines),
             sum(1 for error in case.errors if error["kind"] == "random"),
             sum(1 for error in case.errors if error["kind"] != "random"),
             case.largest_skew["symbols"], case.largest_skew["lanes"][0],
             case.largest_skew["lanes"][1], case.largest_skew["at_us"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
