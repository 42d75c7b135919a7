# ============================================================================
# convergence.py : every lane in sync once the pins are within limits
# ============================================================================

import argparse
import json
import sys
from bisect import bisect_right
from itertools import combinations

from .constants import (
    CLOCK_LOST_NS, FS_PER_NS, STATE_IN_SYNC, STATE_NAMES, group_of,
)

SKEW_LIMIT_WORDS = 16
ERROR_RATE_LIMIT = 1e-4
CONVERGE_NS = 100_000.0
SAMPLE_NS = 100.0
BLOCK_NS = 130 / 1.2
END_MARGIN_NS = 5_000.0


# ----------------------------------------------------------------------------
# Pin conditions
# ----------------------------------------------------------------------------
def condition(name, from_ns, detail):
    """The instant from which a condition holds to the end, None for never."""
    return {"name": name, "from_ns": None if from_ns is None else round(from_ns, 1),
            "detail": detail}


def clock_condition(clocks, lanes, end_ns):
    """Every group clock with an enabled lane runs, and has run for the clock
    monitor's loss time, from the end of its last gap on."""
    latest = 0.0
    where = "no gap"
    for group, clock in enumerate(clocks):
        if not any(group_of(lane) == group for lane in lanes):
            continue
        for gap in clock.gaps:
            gap_end = gap.end_fs / FS_PER_NS
            if gap_end >= end_ns:
                return condition("group clocks running", None,
                                 "group %d clock %s from %.2f us to the end"
                                 % (group, "dropped" if gap.kind == "drop" else "paused",
                                    gap.start_fs / FS_PER_NS / 1000))
            if gap_end + CLOCK_LOST_NS > latest:
                latest = gap_end + CLOCK_LOST_NS
                where = "group %d %s ends at %.2f us" % (group, gap.kind, gap_end / 1000)
    return condition("group clocks running", latest, where)


def error_condition(rate, targeted):
    """Random errors at most the specification's rate, and no targeted error
    that flips more than one bit of a block. targeted holds (lane, time_ns)
    per flipped bit."""
    if rate > ERROR_RATE_LIMIT:
        return condition("bit errors", None, "random errors at %g, limit %g"
                         % (rate, ERROR_RATE_LIMIT))
    bursts = []
    for lane, time in sorted(targeted):
        if bursts and bursts[-1][0] == lane and time - bursts[-1][2] < BLOCK_NS:
            bursts[-1][1] += 1
            bursts[-1][2] = time
        else:
            bursts.append([lane, 1, time])
    wide = [burst for burst in bursts if burst[1] > 1]
    if not wide:
        return condition("bit errors", 0.0, "random errors at %g, %d single targeted errors"
                         % (rate, len(bursts)))
    last = max(wide, key=lambda burst: burst[2])
    return condition("bit errors", last[2], "random errors at %g, last targeted error of "
                     "%d bits in one block on lane %d at %.2f us"
                     % (rate, last[1], last[0], last[2] / 1000))


def lane_position(layout, clock, time_fs):
    """Content index in words sent at a time, or None inside an SKP set or
    before the lane's first slot."""
    slot = clock.last_slot_before(time_fs)
    if slot < 0:
        return None
    kind, _, _ = layout.locate(2 * slot + layout.lead)
    if kind == "skp":
        return None
    return layout.content_at(2 * slot + layout.lead)


def arc_of(positions, length):
    """Shortest circular arc modulo length that holds every position, with the
    lanes at its two ends."""
    ordered = sorted((position % length, lane) for lane, position in positions.items())
    widest = (ordered[0][0] + length - ordered[-1][0], ordered[0][1], ordered[-1][1])
    for (value, lane), (following, after) in zip(ordered, ordered[1:]):
        if following - value > widest[0]:
            widest = (following - value, after, lane)
    return length - widest[0], widest[1], widest[2]


def skew_samples(clocks, layouts, lanes, start_ns, end_ns, step_ns=SAMPLE_NS):
    """Content position of every lane at each sample instant, None for a lane
    inside an SKP set."""
    samples = []
    time = max(start_ns, step_ns)
    while time < end_ns:
        samples.append((time, {lane: lane_position(layouts[lane], clocks[group_of(lane)],
                                                   int(time * FS_PER_NS))
                               for lane in lanes}))
        time += step_ns
    return samples


def skew_of(samples, lanes, length, start_ns):
    """Skew condition of some lanes. Instants at which one of them is inside an
    SKP set are passed over, because a set moves a lane's content only while it
    is sent."""
    last_bad = None
    first_good_after = None
    largest = (0.0, None)
    count = 0
    for time, everyone in samples:
        positions = {lane: everyone[lane] for lane in lanes}
        if any(position is None for position in positions.values()):
            continue
        count += 1
        arc, early, late = arc_of(positions, length)
        if arc > SKEW_LIMIT_WORDS:
            last_bad = (time, arc, early, late)
            first_good_after = None
        else:
            if first_good_after is None:
                first_good_after = time
            if arc > largest[0]:
                largest = (arc, time)
    if not count:
        return condition("content skew", None, "no instant without an SKP set after %.2f us"
                         % (start_ns / 1000))
    if last_bad is not None and first_good_after is None:
        return condition("content skew", None,
                         "lanes %d to %d %.2f words apart modulo %d at %.2f us, limit %d, "
                         "to the end" % (last_bad[2], last_bad[3], last_bad[1], length,
                                         last_bad[0] / 1000, SKEW_LIMIT_WORDS))
    if last_bad is not None:
        return condition("content skew", first_good_after,
                         "lanes %d to %d %.2f words apart modulo %d at %.2f us, within %d "
                         "from %.2f us, largest after %.2f words"
                         % (last_bad[2], last_bad[3], last_bad[1], length, last_bad[0] / 1000,
                            SKEW_LIMIT_WORDS, first_good_after / 1000, largest[0]))
    return condition("content skew", start_ns, "largest %.2f words modulo %d, limit %d"
                     % (largest[0], length, SKEW_LIMIT_WORDS))


def group_list(groups):
    names = [str(group) for group in groups]
    if len(names) == 1:
        return "group " + names[0]
    return "groups " + ", ".join(names[:-1]) + " and " + names[-1]


def clusters_of(samples, lanes, length, start_ns):
    """The largest sets of groups whose lanes keep within the skew limit to the
    end, each with its own skew condition."""
    groups = sorted({group_of(lane) for lane in lanes})
    clusters = []
    for size in range(len(groups), 0, -1):
        for subset in combinations(groups, size):
            if any(set(subset) <= set(cluster["groups"]) for cluster in clusters):
                continue
            members = [lane for lane in lanes if group_of(lane) in subset]
            result = skew_of(samples, members, length, start_ns)
            if result["from_ns"] is None:
                continue
            result["name"] = "content skew of " + group_list(subset)
            result.update(groups=list(subset), lanes=members)
            clusters.append(result)
    return clusters


def skew_condition(clocks, layouts, lanes, length, start_ns, end_ns, step_ns=SAMPLE_NS):
    """Content skew of the enabled lanes within the limit from some instant to
    the end. When it is not, the condition lists the clusters of groups that
    are."""
    if start_ns is None:
        return condition("content skew", None, "not measured, the clocks never run")
    if not lanes:
        return condition("content skew", None, "not measured, no lane enabled")
    samples = skew_samples(clocks, layouts, lanes, start_ns, end_ns, step_ns)
    result = skew_of(samples, lanes, length, start_ns)
    if result["from_ns"] is not None or not result["detail"].endswith("to the end"):
        return result

    # Groups are clustered only when each group's own lanes keep within the
    # limit. Lanes of one group spread past it are outside the specification
    # whichever group is late, and their skew moves t0 to the end of the run.
    loose = [group for group in sorted({group_of(lane) for lane in lanes})
             if skew_of(samples, [lane for lane in lanes if group_of(lane) == group],
                        length, start_ns)["from_ns"] is None]
    if loose:
        result["detail"] += ", lanes of %s alone past the limit" % group_list(loose)
        result["clusters"] = []
    else:
        result["clusters"] = clusters_of(samples, lanes, length, start_ns)
    return result


def pin_conditions(clocks, layouts, lanes, length, end_ns, rate, targeted):
    clock = clock_condition(clocks, lanes, end_ns)
    return [clock, error_condition(rate, targeted),
            skew_condition(clocks, layouts, lanes, length, clock["from_ns"], end_ns)]


def needed_end_ns(case):
    """Run length that leaves 100 us after the pins meet the specification, or
    None when the run is long enough or the pins never meet it. When the skew
    holds only for clusters of groups, the latest cluster decides."""
    end = case.sim_end_fs / FS_PER_NS
    targeted = [(error["lane"], error["time_ns"]) for error in case.errors
                if error["kind"] != "random" and error["lane"] in case.lanes]
    conditions = pin_conditions(case.clocks, case.layouts, case.lanes, case.length, end,
                                case.scenario["bit_error_rate"], targeted)
    starts = []
    for item in conditions:
        if item["from_ns"] is not None:
            starts.append(item["from_ns"])
        elif item.get("clusters"):
            starts.append(max(cluster["from_ns"] for cluster in item["clusters"]))
        else:
            return None
    needed = max(starts) + CONVERGE_NS + END_MARGIN_NS
    return needed if needed > end else None


# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
class Verdict:
    def __init__(self, ok, outcome, detail, brief):
        self.ok = ok
        self.outcome = outcome
        self.detail = detail
        self.brief = brief

    def line(self):
        """One line for the scenario summary."""
        return "convergence %s: %s" % ({"judged": "judged", "outside": "outside the "
                                        "specification"}.get(self.outcome, "failed"),
                                       self.brief)


def state_at(changes, time):
    times = [change[0] for change in changes]
    index = bisect_right(times, time) - 1
    return changes[index][1] if index >= 0 else 0


def lane_changes(facts, lane):
    return [tuple(change) for change in facts["states"].get(str(lane), [])]


def steady_in_sync(facts, lane, start, end):
    changes = lane_changes(facts, lane)
    return state_at(changes, start) == STATE_IN_SYNC and \
        all(after == STATE_IN_SYNC for time, after in changes if start < time <= end)


def judge_lanes(facts, lanes, conditions, scope=""):
    """Every lane of a set IN_SYNC from t0 + 100 us to the end of the run."""
    decisive = max(conditions, key=lambda item: item["from_ns"])
    start = decisive["from_ns"]
    deadline = start + CONVERGE_NS
    end = facts["end_ns"]
    origin = "%st0 %.2f us (%s, %s)" % (scope, start / 1000, decisive["name"],
                                       decisive["detail"])
    # A run that ends before t0 + 100 us is judged only when every lane is already in
    # sync at t0 and stays so, because the content skew at 64 symbols can wander back
    # within the limit shortly before the end.
    if deadline > end:
        if all(steady_in_sync(facts, lane, start, end) for lane in lanes):
            return Verdict(True, "judged", "%s, %d lanes in sync from t0 to the end of the "
                           "run at %.2f us, before t0 + 100 us" % (origin, len(lanes), end / 1000),
                           "%severy lane in sync from t0 %.2f us to the end (%s)"
                           % (scope, start / 1000, decisive["name"]))
        return Verdict(False, "failed", "%s, run ends at %.2f us before t0 + 100 us"
                       % (origin, end / 1000),
                       "run ends %.2f us before t0 + 100 us" % ((deadline - end) / 1000))

    problems = []
    failed = []
    latest = None
    for lane in lanes:
        changes = lane_changes(facts, lane)
        state = state_at(changes, deadline)
        leaves = [(time, after) for time, after in changes
                  if deadline < time <= end and after != STATE_IN_SYNC]
        if state != STATE_IN_SYNC:
            problems.append("lane %d not in sync (%s at t0 + 100 us)"
                            % (lane, STATE_NAMES[state]))
        elif leaves:
            problems.append("lane %d leaves IN_SYNC for %s at %.2f us"
                            % (lane, STATE_NAMES[leaves[0][1]], leaves[0][0] / 1000))
        else:
            entries = [time for time, after in changes
                       if time <= deadline and after == STATE_IN_SYNC]
            settled = max(0.0, entries[-1] - start) if entries else 0.0
            if latest is None or settled > latest[0]:
                latest = (settled, lane)
            continue
        failed.append(lane)
    if problems:
        return Verdict(False, "failed", "%s, %d of %d lanes fail: %s"
                       % (origin, len(problems), len(lanes), "; ".join(problems)),
                       "%slanes %s out of sync from t0 + 100 us, t0 %.2f us (%s)"
                       % (scope, " ".join(str(lane) for lane in failed), start / 1000,
                          decisive["name"]))
    return Verdict(True, "judged", "%s, %d lanes in sync, last lane %d %.2f us after t0"
                   % (origin, len(lanes), latest[1], latest[0] / 1000),
                   "%slast lane in sync %.2f us after t0 %.2f us (%s)"
                   % (scope, latest[0] / 1000, start / 1000, decisive["name"]))


def in_sync_at_end(facts, lane):
    changes = lane_changes(facts, lane)
    return state_at(changes, facts["end_ns"]) == STATE_IN_SYNC


def judge_clusters(facts, conditions, skew):
    """Content skew past the limit for the whole set: the majority cluster is
    judged, or with none, every cluster that is wholly IN_SYNC at the end."""
    lanes = facts["lanes"]
    others = [item for item in conditions if item is not skew]
    clusters = [cluster for cluster in skew["clusters"]
                if all(lane in lanes for lane in cluster["lanes"])]
    if len(clusters) != len(skew["clusters"]):
        return Verdict(False, "failed", "a cluster holds a lane that is not enabled",
                       "cluster lanes not enabled")
    sizes = sorted((len(cluster["lanes"]) for cluster in clusters), reverse=True)
    listing = "; ".join("%s (%d lanes, from %.2f us)" % (group_list(cluster["groups"]),
                                                        len(cluster["lanes"]),
                                                        cluster["from_ns"] / 1000)
                        for cluster in clusters) or "none"
    if sizes and (len(sizes) == 1 or sizes[0] > sizes[1]):
        chosen = [cluster for cluster in clusters if len(cluster["lanes"]) == sizes[0]]
        kind = "majority"
    else:
        chosen = [cluster for cluster in clusters
                  if all(in_sync_at_end(facts, lane) for lane in cluster["lanes"])]
        kind = "in sync"
        if not chosen:
            return Verdict(True, "outside", "pins never back within it: content skew, %s; "
                           "no majority cluster and none wholly IN_SYNC at the end, "
                           "clusters: %s" % (skew["detail"], listing),
                           "content skew, no majority cluster")

    verdicts = []
    for cluster in chosen:
        members = cluster["lanes"]
        outside = [lane for lane in lanes if lane not in members]
        scope = "%s cluster %s, %d lanes outside it, " % (kind, group_list(cluster["groups"]),
                                                          len(outside))
        verdicts.append(judge_lanes(facts, members, others + [cluster], scope))
    failed = [verdict for verdict in verdicts if not verdict.ok]
    shown = failed or verdicts
    return Verdict(not failed, "failed" if failed else "judged",
                   "whole set: %s; clusters: %s; %s"
                   % (skew["detail"], listing, "; ".join(verdict.detail for verdict in shown)),
                   "; ".join(verdict.brief for verdict in shown))


def judge(facts):
    conditions = facts["conditions"]
    if not conditions:
        return Verdict(False, "failed", "no conditions given", "no conditions")
    never = [item for item in conditions if item["from_ns"] is None]
    if len(never) == 1 and never[0]["name"] == "content skew" and never[0].get("clusters") \
            and facts["lanes"]:
        return judge_clusters(facts, conditions, never[0])
    if never:
        return Verdict(True, "outside", "pins never back within it: " +
                       "; ".join("%s, %s" % (item["name"], item["detail"]) for item in never),
                       ", ".join(item["name"] for item in never))
    lanes = facts["lanes"]
    if not lanes:
        return Verdict(True, "outside", "no lane enabled at the end", "no lane enabled")
    return judge_lanes(facts, lanes, conditions)


# ----------------------------------------------------------------------------
# Checker-level cases
# ----------------------------------------------------------------------------
def main(argv=None):
    parser = argparse.ArgumentParser(prog="manresa_model.convergence")
    parser.add_argument("facts", nargs="+")
    parser.add_argument("--must-fail", action="store_true",
                        help="pass only when each case fails with its expected_failure text")
    arguments = parser.parse_args(argv)

    status = 0
    for path in arguments.facts:
        try:
            with open(path) as handle:
                facts = json.load(handle)
            verdict = judge(facts)
        except (OSError, ValueError, KeyError, TypeError, IndexError) as error:
            print("FAIL %s: unreadable case, %s: %s" % (path, type(error).__name__, error))
            status = 1
            continue
        print("%s %s: %s" % ("PASS" if verdict.ok else "FAIL", path, verdict.detail))
        if not arguments.must_fail:
            status |= int(not verdict.ok)
            continue
        wanted = facts.get("expected_failure")
        if not wanted:
            print("convergence: %s gives no expected_failure" % path)
            status = 1
        elif verdict.ok:
            print("convergence: %s was accepted" % path)
            status = 1
        elif wanted not in verdict.detail:
            print("convergence: %s failed without %r" % (path, wanted))
            status = 1
        else:
            print("convergence: %s rejected as required" % path)
    return status


if __name__ == "__main__":
    sys.exit(main())
