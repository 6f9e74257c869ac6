import json
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).with_name("power_1400.py")


def run_folder(path, power, internal, switching, leakage, ir):
    path.mkdir()
    figures = {"power_mw": power, "internal_power_mw": internal, "switching_power_mw": switching,
               "leakage_power_mw": leakage, "ir_drop_pct": ir}
    (path / "report.json").write_text(json.dumps({"figures": figures}))
    return path


def estimate(tmp_path, top_power):
    limits = tmp_path / "limits.toml"
    limits.write_text("[power.macro_mw]\nram = 4.0\n")
    tile = run_folder(tmp_path / "tile", 10.0, 6.0, 3.0, 1.0, 0.3)
    top = run_folder(tmp_path / "top", top_power, 10.0, 5.0, 2.0, 1.0)
    return subprocess.run([sys.executable, str(SCRIPT), "--tile-run", str(tile), "--top-run", str(top),
                           "--limits", str(limits), "--memories", "ram=2", "--tiles", "2"],
                          capture_output=True, text=True)


def test_scales_dynamic_power_only(tmp_path):
    result = estimate(tmp_path, 45.0)
    assert result.returncode == 0, result.stderr
    tile = 9.0 * 741 / 714 + 1.0
    top = 15.0 * 741 / 714 + 2.0 + 8.0 + 2 * tile
    assert f"| dpd_tile | 10.00 mW | {tile:.2f} mW |" in result.stdout
    assert f"| dpd_top | 45.00 mW | {top:.2f} mW |" in result.stdout


def test_fails_when_parts_miss_the_total(tmp_path):
    result = estimate(tmp_path, 50.0)
    assert result.returncode != 0
    assert "do not add up" in result.stderr
