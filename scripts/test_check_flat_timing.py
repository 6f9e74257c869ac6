"""Flat timing check on a small top with two tiles: met and missed clocks, and good, short or missing parasitics."""
import os
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).with_name("check_flat_timing.py")
CASES = Path(__file__).parent.parent / "tests" / "cases" / "checks"
LIBS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lib" / "NLDM"
GROUPS = {"SEQ": "220123.lib", "INVBUF": "220122.lib.gz", "SIMPLE": "211120.lib.gz"}


def run(tmp_path, sdc, *extra):
    command = [sys.executable, str(SCRIPT), "--top", "timing_top", "--tile", "timing_tile", "--work", str(tmp_path),
               "--top-netlist", str(CASES / "timing_top.v"), "--tile-netlist", str(CASES / "timing_tile.v"),
               "--sdc", str(CASES / sdc), *extra]
    for corner in ("SS", "FF"):
        for group, suffix in GROUPS.items():
            command += [f"--{corner.lower()}-lib", str(LIBS / f"asap7sc7p5t_{group}_LVT_{corner}_nldm_{suffix}")]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout


def test_met_clock_passes(tmp_path):
    code, text = run(tmp_path, "timing_met.sdc", "--no-parasitics")
    assert code == 0, text
    assert "neighbour u_tile_0 u_tile_1" in text


def test_missed_clock_fails(tmp_path):
    code, text = run(tmp_path, "timing_missed.sdc", "--no-parasitics")
    assert code == 1
    assert "setup SS neighbour u_tile_0 u_tile_1" in text


def parasitics(tile):
    return ["--top-spef", str(CASES / "timing_top.spef"), "--tile-spef", str(CASES / tile)]


def test_matching_parasitics_pass(tmp_path):
    code, text = run(tmp_path, "timing_met.sdc", *parasitics("timing_tile.spef"))
    assert code == 0, text
    assert "0 loaded nets without parasitics" in text


def test_net_without_parasitics_fails(tmp_path):
    code, text = run(tmp_path, "timing_met.sdc", *parasitics("timing_tile_short.spef"))
    assert code == 1 and "2 loaded nets lack parasitics" in text


def test_parasitics_of_another_netlist_fail(tmp_path):
    code, text = run(tmp_path, "timing_met.sdc", *parasitics("timing_tile_foreign.spef"))
    assert code == 1 and "match nothing in the netlists" in text


def test_missing_parasitics_fail(tmp_path):
    code, text = run(tmp_path, "timing_met.sdc", "--top-spef", str(tmp_path / "none.spef"))
    assert code == 1 and "no SPEF of the top" in text
