# ============================================================================
# test_unit_growth.py : stat parser and growth verdicts of unit_growth.py
# ============================================================================

import json
from pathlib import Path

import pytest

import unit_growth

CASES = Path(__file__).resolve().parent.parent / "cases"
GOOD = (CASES / "unit_growth_stat.txt").read_text()

BAD_STATS = {
    "unit_growth_bad_unparsed.txt": "unparsed line 'Number of wires:",
    "unit_growth_bad_truncated.txt": "no module section",
    "unit_growth_bad_unmapped.txt": r"unmapped cell type '$_DFF_P_'",
    "unit_growth_bad_count.txt": "cell types add up to 1686, the section counts 1688",
    "unit_growth_bad_hierarchy.txt": "second module section 'cell_ram_sdp'",
    "unit_growth_bad_widelut.txt": "cell type 'PFUMX' is not counted",
}


def stat_for(unit, lut4=620):
    return GOOD.replace("=== deskew_lane ===", f"=== {unit} ===") \
               .replace("      620   LUT4", "%9d   LUT4" % lut4) \
               .replace("     1688 cells", "%9d cells" % (1068 + lut4))


def write_folder(folder, overrides=None):
    for unit in unit_growth.UNIT_NAMES:
        (folder / unit).mkdir(parents=True)
        text = (overrides or {}).get(unit, stat_for(unit))
        (folder / unit / "stat.txt").write_text(text)
    return folder


# ----------------------------------------------------------------------------
# Parser
# ----------------------------------------------------------------------------
def test_good_stat():
    counts = unit_growth.resources(unit_growth.parse_stat(GOOD, "deskew_lane"))
    assert counts["luts"] == 620 + 2 * 168
    assert counts["ffs"] == 898
    assert counts["rams"] == 2
    assert counts["io_ffs"] == 0


def test_distributed_ram_and_io_registers():
    text = GOOD.replace("     1688 cells", "     1691 cells") \
               .replace("      898   TRELLIS_FF",
                        "      898   TRELLIS_FF\n        2   TRELLIS_DPR16X4\n        1   IFS1P3DX")
    counts = unit_growth.resources(unit_growth.parse_stat(text, "deskew_lane"))
    assert counts["luts"] == 620 + 2 * 168 + 6 * 2
    assert counts["ffs"] == 899
    assert counts["io_ffs"] == 1


@pytest.mark.parametrize("name", sorted(BAD_STATS))
def test_bad_stat_fails(name):
    with pytest.raises(unit_growth.StatError) as error:
        unit_growth.read_stat(CASES / name, "deskew_lane")
    assert BAD_STATS[name] in str(error.value)


def test_every_bad_case_is_listed():
    assert sorted(path.name for path in CASES.glob("unit_growth_bad_*.txt")) == sorted(BAD_STATS)


def test_wrong_unit_fails():
    with pytest.raises(unit_growth.StatError, match="expected 'trace_unit'"):
        unit_growth.parse_stat(GOOD, "trace_unit")


def test_missing_report_fails(tmp_path):
    with pytest.raises(unit_growth.StatError, match="cannot read"):
        unit_growth.read_stat(tmp_path / "stat.txt", "deskew_lane")


# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------
def test_limit_is_strict():
    assert unit_growth.verdict(1000, 1099) == "pass"
    assert unit_growth.verdict(1000, 1100) == "FAIL"
    assert unit_growth.verdict(1000, 900) == "pass"


def test_ram_from_zero():
    assert unit_growth.verdict(0, 0) == "pass"
    assert unit_growth.verdict(0, 1) == "FAIL"
    assert unit_growth.growth_percent(0, 1) is None


# ----------------------------------------------------------------------------
# Whole script on stat reports, without synthesis
# ----------------------------------------------------------------------------
def run(tmp_path, new_overrides, capsys):
    base = write_folder(tmp_path / "base")
    new = write_folder(tmp_path / "new", new_overrides)
    status = unit_growth.main(["--compare", str(base), str(new), "--build", str(tmp_path / "out")])
    output = capsys.readouterr()
    return status, output.out + output.err


def test_no_growth_passes(tmp_path, capsys):
    status, output = run(tmp_path, {}, capsys)
    assert status == 0, output
    assert "unit-growth: pass" in output
    record = json.loads((tmp_path / "out" / "unit_growth.json").read_text())
    assert record["pass"] is True
    assert [row["unit"] for row in record["units"]] == list(unit_growth.UNIT_NAMES)


def test_limited_unit_at_ten_percent_fails(tmp_path, capsys):
    # 956 LUTs grow to 1052, which is 10.04 %
    status, output = run(tmp_path, {"trace_unit": stat_for("trace_unit", lut4=716)}, capsys)
    assert status == 1, output
    assert "FAIL, 10 % or more: trace_unit LUT" in output


def test_limited_unit_under_ten_percent_passes(tmp_path, capsys):
    # 956 LUTs grow to 1050, which is 9.83 %
    status, output = run(tmp_path, {"trace_unit": stat_for("trace_unit", lut4=714)}, capsys)
    assert status == 0, output


def test_reference_unit_does_not_gate(tmp_path, capsys):
    status, output = run(tmp_path, {"lane_path": stat_for("lane_path", lut4=1000)}, capsys)
    assert status == 0, output
    assert "ref" in output


def test_bad_stat_stops_the_script(tmp_path, capsys):
    bad = (CASES / "unit_growth_bad_unparsed.txt").read_text() \
        .replace("=== deskew_lane ===", "=== elastic_buffer ===")
    (tmp_path / "out").mkdir()
    (tmp_path / "out" / "unit_growth.json").write_text('{"pass": true}')
    status, output = run(tmp_path, {"elastic_buffer": bad}, capsys)
    assert status == 2
    assert "elastic_buffer/stat.txt:6: unparsed line" in output
    assert not (tmp_path / "out" / "unit_growth.json").exists()
