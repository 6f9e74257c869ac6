"""Good and bad layouts for the neighbour-net, SLVT, hold-buffer and utilization checks."""
import subprocess
import sys
from pathlib import Path

import pytest

from layout_reader import LayoutError, routed_segments
from check_neighbour_nets import outside_length

SCRIPTS = Path(__file__).parent
CASES = SCRIPTS.parent / "tests" / "cases" / "checks"


def run(script, case, *extra):
    command = [sys.executable, str(SCRIPTS / script), "--lef", str(CASES / "cells.lef"), "--def", str(CASES / case),
               *extra]
    result = subprocess.run(command, capture_output=True, text=True)
    lines = result.stdout.strip().splitlines()
    return result.returncode, lines[-1] if lines else result.stderr


def test_routed_neighbour_passes():
    code, last = run("check_neighbour_nets.py", "neighbour_routed.def")
    assert code == 0 and last.startswith("PASS") and "routed wires" in last


def test_neighbour_detour_fails():
    code, last = run("check_neighbour_nets.py", "neighbour_detour.def")
    assert code == 1 and last.startswith("FAIL") and "1 of 1 connections" in last


def test_placed_neighbour_uses_pin_distance():
    code, last = run("check_neighbour_nets.py", "neighbour_placed.def")
    assert code == 0 and "pin distances" in last


def test_far_top_driver_is_listed_not_judged():
    code, last = run("check_neighbour_nets.py", "neighbour_placed_far.def")
    assert code == 0 and "1 nets between the top and a tile not judged" in last and "pin distances" in last


def test_tighter_limit_fails_the_gap():
    code, last = run("check_neighbour_nets.py", "neighbour_routed.def", "--limit", "2")
    assert code == 1 and "1 of 1 connections" in last


def test_clipping_against_a_tile():
    segments = [("M4", 0, 0, 30000, 0), ("M5", 30000, 0, 30000, 5000)]
    assert outside_length(segments, [(10.0, -1.0, 20.0, 1.0)], 1000) == pytest.approx(25.0)


def test_unknown_wiring_fails():
    with pytest.raises(LayoutError):
        routed_segments("+ ROUTED M4 ( 0 0 ) ( 10 10 )", "diagonal", "test")
    with pytest.raises(LayoutError):
        routed_segments("+ ROUTED M4 ( 0 0 ) ( 10 * ) @", "odd", "test")


def test_low_slvt_share_passes():
    code, last = run("check_slvt_share.py", "slvt_low.def")
    assert code == 0 and "25.0% of 4 cells" in last


def test_high_slvt_share_fails():
    code, last = run("check_slvt_share.py", "slvt_high.def")
    assert code == 1 and "50.0%" in last


def test_cell_without_flavour_fails():
    assert run("check_slvt_share.py", "slvt_unknown.def")[0] == 1


def test_few_hold_buffers_pass():
    code, last = run("check_hold_buffers.py", "hold_low.def")
    assert code == 0 and "1 hold buffers" in last


def test_many_hold_buffers_fail():
    code, last = run("check_hold_buffers.py", "hold_high.def")
    assert code == 1 and "2 hold buffers" in last


def test_hold_name_on_a_gate_fails():
    assert run("check_hold_buffers.py", "hold_misnamed.def")[0] == 1


def test_narrow_channel_passes():
    assert run("check_utilization.py", "channel_narrow.def")[0] == 0


def test_wide_plain_channel_fails():
    code, last = run("check_utilization.py", "channel_wide.def")
    assert code == 1 and "12.000 um" in last


def test_fill_does_not_make_a_channel_useful():
    assert run("check_utilization.py", "channel_wide_fill.def")[0] == 1


def test_wide_channel_with_cells_passes():
    assert run("check_utilization.py", "channel_wide_cells.def")[0] == 0


@pytest.mark.parametrize("script", ["check_neighbour_nets.py", "check_slvt_share.py", "check_hold_buffers.py",
                                    "check_utilization.py"])
def test_missing_layout_fails(script):
    code, last = run(script, "missing.def")
    assert code == 1 and last.startswith("FAIL")
