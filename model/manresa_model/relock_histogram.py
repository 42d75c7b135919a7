# ============================================================================
# relock_histogram.py : block-lock and relock time distribution
# ============================================================================

import argparse
import random
import sys

from .bitstream import BitWriter
from .constants import BLOCK_BITS
from .patterns import build_patterns
from .receiver import Receiver
from .traffic import (
    apply_errors, group_skp_lengths, lane_skp_lengths, random_error_positions, skp_bits,
    skp_value, ui_for_ppm,
)

BIT_NS = 1 / 1.2
# Relock steps other than block lock, worst case, from the relock budget.
FIXED_STEPS_US = (
    ("clock seen present", 1.8),
    ("edge clock and divider restart", 1.3),
    ("backlog drained before the join", 3.6),
    ("alignment block found, L + W words", 14.7),
    ("wait for generator address 0", 13.9),
    ("deskew delay line filled", 1.7),
)
BLOCK_LOCK_BUDGET_US = 30.0
MAX_PPM = 100.0
SKP_MODES = (
    ("retimer", "SKP lengths from the group retimer at 100 ppm"),
    ("lane", "independent lane SKP lengths 8 to 24 at every set"),
)
RELOCK_BUDGET_US = 100.0
SEARCH_LIMIT_US = 150.0


def build_stream(pattern, block_count, interval, skp_lengths):
    """Data blocks with an SKP set after every interval blocks."""
    blocks = pattern.length // 4
    values = [pattern.block_value(block) for block in range(blocks)]
    writer = BitWriter()
    skp_index = 0
    for block in range(block_count):
        writer.put(values[block % blocks], BLOCK_BITS)
        if interval and (block + 1) % interval == 0:
            symbols = skp_lengths[skp_index % len(skp_lengths)]
            writer.put(skp_value(symbols), skp_bits(symbols))
            skp_index += 1
    return bytearray(writer.getvalue()), writer.length


def lock_time_us(bits, start, limit):
    receiver = Receiver(bits, start, limit)
    receiver.run(record=False, stop_at_lock=True)
    if receiver.lock_position is None:
        return None
    return (receiver.lock_position + 2 - start) * BIT_NS / 1000


def skp_lengths_for(mode, rng, interval):
    """Retimer lengths at the largest drift, or independent lane lengths."""
    retimer = group_skp_lengths(ui_for_ppm(MAX_PPM), interval, 4096)
    if mode == "retimer":
        return retimer
    return lane_skp_lengths(retimer, rng, 8)


def monte_carlo(rng, pattern, rate, trials, skp_lengths, interval):
    stream_blocks = 24000
    bits, length = build_stream(pattern, stream_blocks, interval, skp_lengths)
    apply_errors(bits, random_error_positions(rng, rate, length))
    span = int(SEARCH_LIMIT_US * 1000 / BIT_NS)
    times = []
    for _ in range(trials):
        start = rng.randrange(length - span)
        times.append(lock_time_us(bits, start, start + span))
    return times


def worst_one_skp(pattern):
    """Largest lock time with one SKP set placed around the true offset's window.

    For each start phase the clean hunt gives the frame at which the true
    offset is accepted; the SKP set is then moved across the frames before it.
    """
    worst = (0.0, None)
    lead_blocks = 2
    for phase in range(BLOCK_BITS):
        start = lead_blocks * BLOCK_BITS - phase
        clean, length = build_stream(pattern, 400, 0, [16])
        receiver = Receiver(clean, start, length)
        receiver.run(record=False, stop_at_lock=True)
        accept_block = receiver.events[0][0] // BLOCK_BITS
        for before in range(1, 12):
            skp_block = max(lead_blocks, accept_block - before)
            for symbols in (8, 12, 20, 24):
                bits, length = build_single_skp(pattern, 400, skp_block, symbols)
                time = lock_time_us(bits, start, length)
                if time is not None and time > worst[0]:
                    worst = (time, (phase, skp_block, symbols))
    return worst


def build_single_skp(pattern, block_count, skp_block, symbols):
    blocks = pattern.length // 4
    writer = BitWriter()
    for block in range(block_count):
        writer.put(pattern.block_value(block % blocks), BLOCK_BITS)
        if block == skp_block:
            writer.put(skp_value(symbols), skp_bits(symbols))
    return bytearray(writer.getvalue()), writer.length


def histogram(times, bin_us, stream):
    top = max(times)
    bins = int(top // bin_us) + 1
    counts = [0] * bins
    for time in times:
        counts[int(time // bin_us)] += 1
    scale = max(counts)
    for index, count in enumerate(counts):
        bar = "#" * max(1 if count else 0, round(50 * count / scale))
        print("  %5.1f .. %5.1f us %6d %s" % (index * bin_us, (index + 1) * bin_us, count, bar),
              file=stream)


def report(times, fixed, stream):
    missing = sum(1 for time in times if time is None)
    found = sorted(time for time in times if time is not None)
    if not found:
        print("  no trial locked", file=stream)
        return None, True
    histogram(found, 4.0, stream)
    percentile = found[min(len(found) - 1, int(0.999 * len(found)))]
    over = sum(1 for time in found if time + fixed > RELOCK_BUDGET_US) + missing
    print("  mean %.1f us, 99.9 %% %.1f us, max %.1f us, %d without lock in %.0f us"
          % (sum(found) / len(found), percentile, found[-1], missing, SEARCH_LIMIT_US),
          file=stream)
    print("  relock with the other steps at their worst (%.1f us): max %.1f us, "
          "%d of %d trials over %.0f us" % (fixed, found[-1] + fixed, over, len(times),
                                           RELOCK_BUDGET_US), file=stream)
    return found[-1], missing > 0 or found[-1] + fixed > RELOCK_BUDGET_US


def main(argv=None, stream=sys.stdout):
    parser = argparse.ArgumentParser(prog="manresa_model.relock_histogram")
    parser.add_argument("--trials", type=int, default=2000)
    parser.add_argument("--rate", type=float, default=1e-4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--skip-worst", action="store_true")
    parser.add_argument("--skp-interval", type=int, default=32)
    arguments = parser.parse_args(argv)

    rng = random.Random("%d/relock" % arguments.seed)
    pattern = build_patterns(rng, 256, 1)[0]
    fixed = sum(value for _, value in FIXED_STEPS_US)
    verdicts = {}
    for mode, title in SKP_MODES:
        print("block lock from a random bit, error rate %g, %s, SKP every %d blocks, %d trials"
              % (arguments.rate, title, arguments.skp_interval, arguments.trials), file=stream)
        times = monte_carlo(rng, pattern, arguments.rate, arguments.trials,
                            skp_lengths_for(mode, rng, arguments.skp_interval),
                            arguments.skp_interval)
        _, verdicts[mode] = report(times, fixed, stream)

    failed = verdicts["retimer"]
    if not arguments.skip_worst:
        worst, where = worst_one_skp(pattern)
        print("one SKP set during the hunt: worst block lock %.1f us (start phase %s, SKP after "
              "block %s, %s symbols) against %.0f us, relock %.1f us"
              % (worst, where[0], where[1], where[2], BLOCK_LOCK_BUDGET_US, worst + fixed),
              file=stream)
        failed = failed or worst > BLOCK_LOCK_BUDGET_US
    print("relock budget with retimer SKP lengths: %s" % ("exceeded" if failed else "met"),
          file=stream)
    print("relock budget with independent lane SKP lengths: %s"
          % ("exceeded" if verdicts["lane"] else "met"), file=stream)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
