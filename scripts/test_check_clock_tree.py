"""The clock tree check on small tables: a balanced hierarchy passes, a late tile and a missing corner fail."""
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).with_name("check_clock_tree.py")
HEAD = "corner\tpin\tkind\tarrival_ps\n"


def write(path, rows):
    path.write_text(HEAD + "".join("\t".join(map(str, row)) + "\n" for row in rows))
    return path


def tables(tmp_path, tile_pin_ss=250.0, corners=("ss", "ff")):
    tile, top = [], []
    for corner in corners:
        tile += [(corner, "a/CLK", "register", 170.0), (corner, "b/CLK", "register", 185.0)]
        top += [(corner, "r/CLK", "register", 430.0), (corner, "s/CLK", "register", 440.0),
                (corner, "m/clk", "memory", 436.0)]
        for index in range(2):
            pin = tile_pin_ss if index == 1 else 250.0
            top.append((corner, f"u_tile_{index}/clk", "block", pin))
    return write(tmp_path / "tile.tsv", tile), write(tmp_path / "top.tsv", top)


def run(tile, top, *more):
    return subprocess.run([sys.executable, str(SCRIPT), "--tile", str(tile), "--top", str(top), "--tiles", "2", *more],
                          capture_output=True, text=True)


def test_balanced_passes(tmp_path):
    result = run(*tables(tmp_path))
    assert result.returncode == 0, result.stdout
    assert "skew across the hierarchy 20.0 ps" in result.stdout


def test_late_tile_fails(tmp_path):
    result = run(*tables(tmp_path, tile_pin_ss=400.0))
    assert result.returncode == 1
    assert "FAIL ss: skew 165.0 ps over 120" in result.stdout


def test_insertion_limit_fails(tmp_path):
    result = run(*tables(tmp_path), "--insertion", "400")
    assert result.returncode == 1
    assert "insertion 440.0 ps over 400" in result.stdout


def test_missing_corner_fails(tmp_path):
    tile, _ = tables(tmp_path)
    top = write(tmp_path / "top_ss.tsv", [("ss", "r/CLK", "register", 430.0), ("ss", "u_tile_0/clk", "block", 250.0),
                                          ("ss", "u_tile_1/clk", "block", 250.0)])
    result = run(tile, top)
    assert result.returncode == 1
    assert "corners differ" in result.stdout
