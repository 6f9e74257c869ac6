"""The cases of tests/cases/gates: connections through the top's cells, hold in the final report, router DRC and
antenna reports."""
import subprocess
import sys
from pathlib import Path

SCRIPTS = Path(__file__).parent
CASES = SCRIPTS.parent / "tests" / "cases" / "gates"
CELLS = SCRIPTS.parent / "tests" / "cases" / "checks" / "cells.lef"


def run(script, *arguments):
    result = subprocess.run([sys.executable, str(SCRIPTS / script), *map(str, arguments)], capture_output=True,
                            text=True)
    return result.returncode, result.stdout


def neighbours(case):
    return run("check_neighbour_nets.py", "--lef", CELLS, "--def", CASES / case, "--limit", 15)


def test_buffered_detour_fails_on_the_whole_connection():
    code, text = neighbours("neighbour_buffered.def")
    assert code == 1
    assert "29.54 um  u_tile_0/east_best[0] -> u_tile_1/west_best[0] through 1 cells" in text
    assert text.splitlines()[-1].startswith("FAIL neighbour nets: 1 of 2 connections")


def test_short_buffered_connection_passes():
    code, text = neighbours("neighbour_buffered_short.def")
    assert code == 0
    assert text.splitlines()[-1].startswith("PASS neighbour nets: 2 connections between neighbouring tiles, 1 through")


def test_missing_connection_fails():
    code, text = neighbours("neighbour_missing.def")
    assert code == 1
    assert "u_tile_1/east_best[0] -> u_tile_2/west_best[0]: reaches no tile input" in text
    assert "1 of 2 missing" in text.splitlines()[-1]


def slack(tmp_path, pending_text):
    pending = tmp_path / "pending"
    pending.write_text(pending_text)
    return run("check_stage_slack.py", "--report", CASES / "final_hold.rpt", "--key", "flow_slack_dpd_tile",
               "--pending", pending)


def test_negative_hold_fails(tmp_path):
    code, text = slack(tmp_path, "")
    assert code == 1
    assert "PASS flow_slack_dpd_tile: worst setup slack 2.0 ps" in text
    assert "FAIL flow_slack_dpd_tile_hold: worst hold slack -15.0 ps and no pending row" in text


def test_negative_hold_with_its_row_is_open(tmp_path):
    code, text = slack(tmp_path, "flow_slack_dpd_tile_hold a miss with its reason\n")
    assert code == 0 and "OPEN flow_slack_dpd_tile_hold" in text


def test_report_without_hold_fails(tmp_path):
    report = tmp_path / "final.rpt"
    report.write_text("wns max 2.0\n")
    code, text = run("check_stage_slack.py", "--report", report, "--key", "flow_slack_dpd_tile", "--pending",
                     tmp_path / "missing")
    assert code == 1 and text.startswith("FAIL")


def router(tmp_path, drc, antenna, pending_text=""):
    pending = tmp_path / "pending"
    pending.write_text(pending_text)
    return run("check_router_drc.py", "--drc", drc, "--antenna", antenna, "--level", "dpd_tile", "--pending", pending)


def empty(tmp_path, name):
    path = tmp_path / name
    path.write_text("")
    return path


def test_clean_reports_pass(tmp_path):
    code, text = router(tmp_path, empty(tmp_path, "drc.rpt"), empty(tmp_path, "antenna.rpt"))
    assert code == 0 and "PASS router_drc_dpd_tile: 0" in text and "PASS antenna_dpd_tile: 0" in text


def test_router_violation_fails(tmp_path):
    code, text = router(tmp_path, CASES / "final_drc_one.rpt", empty(tmp_path, "antenna.rpt"))
    assert code == 1 and "FAIL router_drc_dpd_tile: 1 router DRC violations and no pending row" in text


def test_antenna_violation_fails(tmp_path):
    code, text = router(tmp_path, empty(tmp_path, "drc.rpt"), CASES / "final_antenna_one.rpt")
    assert code == 1 and "FAIL antenna_dpd_tile: 1 nets with antenna violations and no pending row" in text


def test_listed_violation_is_open_and_stale_row_fails(tmp_path):
    code, text = router(tmp_path, CASES / "final_drc_one.rpt", empty(tmp_path, "antenna.rpt"),
                        "router_drc_dpd_tile one short with its reason\nantenna_dpd_tile an old row\n")
    assert code == 1 and "OPEN router_drc_dpd_tile: 1" in text and "FAIL antenna_dpd_tile: no" in text


def test_unread_line_fails(tmp_path):
    code, text = router(tmp_path, CASES / "final_drc_odd.rpt", empty(tmp_path, "antenna.rpt"))
    assert code == 1 and "unread line" in text


def test_missing_report_fails(tmp_path):
    code, text = router(tmp_path, tmp_path / "none.rpt", empty(tmp_path, "antenna.rpt"))
    assert code == 1 and text.startswith("FAIL")
