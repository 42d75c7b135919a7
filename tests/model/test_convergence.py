# ============================================================================
# test_convergence.py : pin conditions and the convergence verdict
# ============================================================================

import copy
import json

from manresa_model import gen
from manresa_model.constants import FS_PER_NS, STATE_IN_SYNC, STATE_SEARCH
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
    verdict = judge(facts({"0": [[0, 0], [50_000, STATE_IN_SYNC]]}, end_ns=170_000.0))
    assert not verdict.ok
    assert "before t0 + 100 us" in verdict.detail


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

    # A pause of one pattern period lands the group back within the limit.
    scenario["groups"][2]["gaps"][0]["length_us"] = 128 * 130 / 4 / 1.2 / 1000 * (1 + 1 / 128)
    path.write_text(json.dumps(scenario))
    case = build_case(load_scenario(str(path)))
    result = skew_condition(case.clocks, case.layouts, case.lanes, case.length, 80_000.0, end)
    assert result["from_ns"] == 80_000.0, result["detail"]
