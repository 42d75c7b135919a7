# ============================================================================
# test_convergence.py : pin conditions and the convergence verdict
# ============================================================================

import copy
import json

from manresa_model import gen
from manresa_model.constants import FS_PER_NS, STATE_FILL, STATE_IN_SYNC, STATE_SEARCH
from manresa_model.convergence import (
    arc_of, error_condition, judge, skew_condition,
)
from manresa_model.scenario import build_case, load_scenario

from test_gen_check import GAP_SCENARIO


def facts(states, end_ns=300_000.0, conditions=None):
    return {"end_ns": end_ns, "lanes": sorted(int(lane) for lane in states),
            "conditions": conditions or [{"name": "group clocks running", "from_ns": 80_000.0,
                                          "detail": "drop ends"}],
            "states": states}


def test_arc_wraps_modulo_the_pattern():
    assert arc_of({0: 1.0, 1: 127.0}, 128)[0] == 2.0
    assert arc_of({0: 5.0, 1: 5.0, 2: 5.0}, 128)[0] == 0.0
    assert arc_of({0: 0.0, 1: 20.0, 2: 100.0}, 128)[0] == 48.0
    assert arc_of({0: 3.0, 1: 3.0 + 128 * 7}, 128)[0] == 0.0


def test_judge_in_sync_passes():
    verdict = judge(facts({"0": [[0, 0], [50_000, STATE_IN_SYNC]],
                           "4": [[0, 0], [85_000, STATE_SEARCH], [95_000, STATE_IN_SYNC]]}))
    assert verdict.ok and verdict.outcome == "judged"
    assert "15.00 us after t0 80.00 us" in verdict.line()


def test_judge_fails_a_lane_out_of_sync():
    verdict = judge(facts({"0": [[0, 0], [50_000, STATE_IN_SYNC]],
                           "4": [[0, 0], [85_000, STATE_SEARCH]]}))
    assert not verdict.ok
    assert "lane 4 not in sync (SEARCH at t0 + 100 us)" in verdict.detail


def test_judge_fails_a_lane_that_leaves_late():
    verdict = judge(facts({"0": [[0, 0], [50_000, STATE_IN_SYNC], [250_000, STATE_SEARCH]]}))
    assert not verdict.ok
    assert "lane 0 leaves IN_SYNC for SEARCH at 250.00 us" in verdict.detail


def test_judge_fails_a_short_run():
    verdict = judge(facts({"0": [[0, 0], [90_000, STATE_IN_SYNC]]}, end_ns=170_000.0))
    assert not verdict.ok
    assert "before t0 + 100 us" in verdict.detail


def test_judge_fails_a_short_run_with_a_leave():
    verdict = judge(facts({"0": [[0, 0], [50_000, STATE_IN_SYNC], [120_000, STATE_SEARCH],
                                 [130_000, STATE_IN_SYNC]]}, end_ns=170_000.0))
    assert not verdict.ok
    assert "before t0 + 100 us" in verdict.detail


def test_judge_passes_a_short_run_in_sync_throughout():
    verdict = judge(facts({"0": [[0, 0], [50_000, STATE_IN_SYNC]]}, end_ns=170_000.0))
    assert verdict.ok and verdict.outcome == "judged"
    assert "every lane in sync from t0 80.00 us to the end" in verdict.line()


def test_judge_states_pins_outside():
    verdict = judge(facts({"0": [[0, 0]]}, conditions=[
        {"name": "content skew", "from_ns": None, "detail": "20 words"}]))
    assert verdict.ok and verdict.outcome == "outside"
    assert "content skew" in verdict.line()


def test_multi_bit_targeted_errors_move_t0():
    assert error_condition(2e-4, [])["from_ns"] is None
    assert error_condition(1e-5, [(3, 1000.0), (5, 1050.0)])["from_ns"] == 0.0
    burst = error_condition(0.0, [(3, 1000.0), (3, 1040.0), (5, 9000.0)])
    assert burst["from_ns"] == 1040.0


def test_pause_past_the_skew_limit_is_outside(tmp_path):
    scenario = copy.deepcopy(GAP_SCENARIO)
    scenario["skew_symbols"] = {"spread": 0}
    scenario["groups"][2]["gaps"] = [{"start_us": 60, "length_us": 1.0, "kind": "pause"}]
    path = tmp_path / "tb_unit_gap.json"
    path.write_text(json.dumps(scenario))
    case = build_case(load_scenario(str(path)))
    end = case.sim_end_fs / FS_PER_NS
    result = skew_condition(case.clocks, case.layouts, case.lanes, case.length, 80_000.0, end)
    assert result["from_ns"] is None
    assert "to the end" in result["detail"]
    assert [cluster["groups"] for cluster in result["clusters"]] == [[0, 1, 3], [2]]
    assert all(cluster["from_ns"] == 80_000.0 for cluster in result["clusters"])

    # A pause of one pattern period lands the group back within the limit.
    scenario["groups"][2]["gaps"][0]["length_us"] = 128 * 130 / 4 / 1.2 / 1000 * (1 + 1 / 128)
    path.write_text(json.dumps(scenario))
    case = build_case(load_scenario(str(path)))
    result = skew_condition(case.clocks, case.layouts, case.lanes, case.length, 80_000.0, end)
    assert result["from_ns"] == 80_000.0, result["detail"]


# ----------------------------------------------------------------------------
# Clusters of groups
# ----------------------------------------------------------------------------
IN_SYNC = [[0, 0], [50_000, STATE_IN_SYNC]]
REFUSED = [[0, 0], [85_000, STATE_SEARCH], [90_000, STATE_FILL]]


def cluster(groups, from_ns=80_000.0):
    return {"name": "content skew of groups", "from_ns": from_ns, "detail": "largest 0 words",
            "groups": groups, "lanes": [4 * group for group in groups]}


def split(states, clusters):
    return facts(states, conditions=[
        {"name": "group clocks running", "from_ns": 80_000.0, "detail": "drop ends"},
        {"name": "content skew", "from_ns": None, "detail": "40 words to the end",
         "clusters": clusters}])


def test_majority_cluster_judged_with_late_group_out():
    verdict = judge(split({"0": IN_SYNC, "4": REFUSED, "8": IN_SYNC, "12": IN_SYNC},
                          [cluster([0, 2, 3]), cluster([1])]))
    assert verdict.ok and verdict.outcome == "judged", verdict.detail
    assert "majority cluster groups 0, 2 and 3" in verdict.line()


def test_majority_cluster_lane_out_fails():
    verdict = judge(split({"0": IN_SYNC, "4": IN_SYNC, "8": REFUSED, "12": IN_SYNC},
                          [cluster([0, 2, 3]), cluster([1])]))
    assert not verdict.ok
    assert "lane 8 not in sync (FILL at t0 + 100 us)" in verdict.detail


def test_majority_refused_while_late_group_aligned_fails():
    verdict = judge(split({"0": REFUSED, "4": IN_SYNC, "8": REFUSED, "12": REFUSED},
                          [cluster([0, 2, 3]), cluster([1])]))
    assert not verdict.ok
    assert "lanes 0 8 12 out of sync" in verdict.line()


def test_majority_cluster_takes_its_own_t0():
    verdict = judge(split({"0": IN_SYNC, "4": REFUSED, "8": IN_SYNC,
                           "12": [[0, 0], [215_000, STATE_IN_SYNC]]},
                          [cluster([0, 2, 3], from_ns=210_000.0), cluster([1])]))
    assert not verdict.ok
    assert "before t0 + 100 us" in verdict.detail


def test_two_against_two_is_outside_unless_one_is_in_sync():
    clusters = [cluster([0, 3]), cluster([1, 2])]
    verdict = judge(split({"0": REFUSED, "4": IN_SYNC, "8": REFUSED, "12": IN_SYNC}, clusters))
    assert verdict.ok and verdict.outcome == "outside"
    assert "no majority cluster" in verdict.line()

    verdict = judge(split({"0": REFUSED, "4": IN_SYNC, "8": IN_SYNC, "12": REFUSED}, clusters))
    assert verdict.ok and verdict.outcome == "judged", verdict.detail
    assert "in sync cluster groups 1 and 2" in verdict.line()

    late = [[0, 0], [50_000, STATE_IN_SYNC], [250_000, STATE_SEARCH], [260_000, STATE_IN_SYNC]]
    verdict = judge(split({"0": REFUSED, "4": IN_SYNC, "8": late, "12": REFUSED}, clusters))
    assert not verdict.ok
    assert "lane 8 leaves IN_SYNC for SEARCH at 250.00 us" in verdict.detail


def test_overlapping_clusters_of_equal_size_have_no_majority():
    clusters = [cluster([0, 1]), cluster([1, 2])]
    verdict = judge(split({"0": REFUSED, "4": IN_SYNC, "8": REFUSED}, clusters))
    assert verdict.ok and verdict.outcome == "outside"


def test_group_spread_past_the_limit_is_outside():
    verdict = judge(split({"0": REFUSED, "4": IN_SYNC, "8": REFUSED, "12": REFUSED}, []))
    assert verdict.ok and verdict.outcome == "outside"
    assert verdict.line().endswith("content skew")
