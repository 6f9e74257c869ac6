"""Bad and good inputs for the stage slack check."""
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).with_name("check_stage_slack.py")


def run(tmp_path, report_text, pending_text):
    report = tmp_path / "stage.rpt"
    report.write_text(report_text)
    pending = tmp_path / "pending"
    pending.write_text(pending_text)
    result = subprocess.run([sys.executable, str(SCRIPT), "--report", str(report), "--key", "place_slack_tile",
                             "--pending", str(pending)], capture_output=True, text=True)
    return result.returncode, result.stdout


def test_met_passes(tmp_path):
    assert run(tmp_path, "wns max 3.5\nwns min 1.0\n", "")[0] == 0


def test_negative_without_row_fails(tmp_path):
    code, text = run(tmp_path, "wns max -12.0\nwns min 0.5\n", "")
    assert code == 1 and "no pending row" in text


def test_negative_with_row_is_open(tmp_path):
    code, text = run(tmp_path, "wns max -12.0\nwns min 0.5\n", "place_slack_tile -12 ps at placement\n")
    assert code == 0 and text.startswith("OPEN")


def test_stale_row_fails(tmp_path):
    assert run(tmp_path, "wns max 1.0\nwns min 1.0\n", "place_slack_tile old miss\n")[0] == 1


def test_missing_line_fails(tmp_path):
    code, text = run(tmp_path, "tns max 0\nwns min 1.0\n", "")
    assert code == 1 and "no 'wns max' line" in text
