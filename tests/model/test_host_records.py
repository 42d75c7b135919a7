# ============================================================================
# test_host_records.py : record chunk handling of the harness's bridge model
# ============================================================================

import os
import subprocess

from manresa_model.record_logs import parse_records_log

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))


def test_bridge_model_joins_and_discards_records(tmp_path):
    binary = tmp_path / "host_records_test"
    subprocess.run(["g++", "-std=c++17", "-O1", "-Wall", "-Werror",
                    "-I", os.path.join(ROOT, "tb", "top"),
                    os.path.join(ROOT, "tb", "top", "host_model.cpp"),
                    os.path.join(ROOT, "tests", "model", "host_records_test.cpp"),
                    "-o", str(binary)], check=True)
    result = subprocess.run([str(binary), str(tmp_path)], check=True, capture_output=True,
                            text=True)
    assert result.stdout.split() == ["records", "5", "errors", "4", "packet_errors", "4"]

    stream = parse_records_log(str(tmp_path / "records.log"))
    assert [record.words for record in stream.records] == [
        [0x4D520101, 0x00000001, 0xCAFEF00D],
        [0x11112222, 0x33334444, 0x55556666],
        [0xAAAA0001, 0xAAAA0002],
        [0xBBBB0002],
        [0xDDDD0001],
    ]
    reasons = [(reason, count) for _, reason, count, _ in stream.discarded]
    assert reasons == [("host_reset", 1), ("first_chunk", 1), ("sdram_reset", 1),
                       ("fault", 65664), ("end", 1)]

    # The chunks after the overlong record have lost their first chunk too.
    assert [text for _, text in stream.faults] == [
        "chunk 5c02 with an odd word count", "chunk 5401 without a first chunk",
        "record longer than two slots", "chunk 54ff without a first chunk"]
    with open(tmp_path / "host.log") as handle:
        assert sum(1 for line in handle if " record_error " in line) == 4
