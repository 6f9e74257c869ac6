"""Sign-off excerpt on a small report: statuses and items kept, no folder of the build machine left."""
import json
import re
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).with_name("signoff_excerpt.py")
MACHINE_PATH = re.compile(r"(^|[\s(='\"])/[\w.+@-]+/")


def write_report(tmp_path):
    # A clone whose build/ links to a folder elsewhere on the machine, as in a release build
    clone = tmp_path / "clone"
    outside = tmp_path / "machine" / "release-build"
    (outside / "signoff" / "dpd_top").mkdir(parents=True)
    clone.mkdir()
    (clone / "build").symlink_to(outside)
    run = outside / "signoff" / "dpd_top"
    report = {
        "verdict": "OPEN",
        "checks": {
            "mutants": {"status": "open", "items": [
                {"name": "all", "status": "fail",
                 "text": f"76.667 % (at least 85), 23 of 30 caught; see {run}/mutants/mutants.csv"}]},
            "drc": {"status": "pass", "items": [
                {"name": "deck", "status": "pass", "text": f"ran 258 rules; markers in {run}/drc/violations.txt"}]},
            "slack": {"status": "pass", "items": [
                {"name": "setup/func/SS", "status": "pass",
                 "text": "0.026 ns (at least 0), u_pipe.data[3]$_DFF_P_/CLK to u_grid.u_iter_1.u_macro/wd_in[19]"}]},
            "levels": {"status": "pass", "items": [
                {"name": "dpd_tile", "status": "pass", "text": "build/signoff/dpd_tile/report.json says PASS"}]},
            "rtl": {"status": "pass", "items": [
                {"name": "lint", "status": "pass",
                 "text": f"clean, log in {clone}/build/checks/lint.log and /tmp/lint-7/warnings.txt."}]},
        },
        "figures": {"setup_slack_func_SS_ns": 0.026095, "power_mw": 240.3},
    }
    (run / "report.json").write_text(json.dumps(report))
    return clone, run / "report.json"


def excerpt(clone, report, *more):
    return subprocess.run([sys.executable, str(SCRIPT), str(report), "--title", "the top's run", "--root",
                           str(clone), *more], capture_output=True, text=True, cwd=clone)


def test_machine_folders_become_repository_paths(tmp_path):
    clone, report = write_report(tmp_path)
    result = excerpt(clone, report)
    assert result.returncode == 0, result.stderr
    text = result.stdout
    assert not MACHINE_PATH.search(text), text
    assert str(tmp_path) not in text
    assert "see build/signoff/dpd_top/mutants/mutants.csv" in text
    assert "markers in build/signoff/dpd_top/drc/violations.txt" in text
    assert "log in build/checks/lint.log and warnings.txt." in text


def test_report_named_through_the_link(tmp_path):
    clone, _ = write_report(tmp_path)
    result = excerpt(clone, Path("build/signoff/dpd_top/report.json"))
    assert result.returncode == 0, result.stderr
    assert not MACHINE_PATH.search(result.stdout), result.stdout
    assert "see build/signoff/dpd_top/mutants/mutants.csv" in result.stdout


def test_names_and_figures_kept(tmp_path):
    clone, report = write_report(tmp_path)
    text = excerpt(clone, report).stdout
    assert "verdict: OPEN" in text
    assert "OPEN   mutants" in text
    assert "u_pipe.data[3]$_DFF_P_/CLK to u_grid.u_iter_1.u_macro/wd_in[19]" in text
    assert "dpd_tile: build/signoff/dpd_tile/report.json says PASS" in text
    assert "setup_slack_func_SS_ns = 0.026095" in text
