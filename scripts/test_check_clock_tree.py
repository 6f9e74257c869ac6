"""The clock tree check on small tables: a balanced hierarchy passes, a late tile, a missing corner or memory fail."""
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).with_name("check_clock_tree.py")
HEAD = "corner\tpin\tkind\tarrival_ps\n"


def write(path, rows):
    path.write_text(HEAD + "".join("\t".join(map(str, row)) + "\n" for row in rows))
    return path


def tables(tmp_path, late=None, corners=("ss", "ff", "tt")):
    tile, top = [], []
    for corner in corners:
        tile += [(corner, "a/CLK", "register", 170.0), (corner, "b/CLK", "register", 185.0)]
        top += [(corner, "r/CLK", "register", 430.0), (corner, "s/CLK", "register", 440.0),
                (corner, "m/clk", "memory", 446.0)]
        for index in range(2):
            pin = (late or {}).get(corner, 250.0) if index == 1 else 250.0
            top.append((corner, f"u_tile_{index}/clk", "block", pin))
    return write(tmp_path / "tile.tsv", tile), write(tmp_path / "top.tsv", top)


def run(tile, top, *more):
    return subprocess.run([sys.executable, str(SCRIPT), "--tile", str(tile), "--top", str(top), "--tiles", "2",
                           "--memories", "1", *more], capture_output=True, text=True)


def test_balanced_passes(tmp_path):
    result = run(*tables(tmp_path))
    assert result.returncode == 0, result.stdout
    for corner in ("ss", "ff", "tt"):
        assert f"{corner:6} skew across the hierarchy 20.0 ps" in result.stdout
        assert f"{corner:6} top's own tree (registers and memories) skew 16.0 ps, insertion 446.0 ps" in result.stdout
    assert "PASS clock tree" in result.stdout


def test_own_tree_leaves_tiles_out(tmp_path):
    result = run(*tables(tmp_path, late={"tt": 300.0}))
    assert result.returncode == 0, result.stdout
    assert "tt     skew across the hierarchy 65.0 ps" in result.stdout
    assert "tt     top's own tree (registers and memories) skew 16.0 ps, insertion 446.0 ps" in result.stdout
    assert "tt                65.0      485.0           16.0      446.0" in result.stdout


def test_late_tile_fails(tmp_path):
    result = run(*tables(tmp_path, late={"ss": 400.0}))
    assert result.returncode == 1
    assert "FAIL ss: skew 165.0 ps over 120" in result.stdout


def test_late_tile_at_tt_fails(tmp_path):
    result = run(*tables(tmp_path, late={"tt": 420.0}))
    assert result.returncode == 1
    assert "FAIL tt: skew 185.0 ps over 120" in result.stdout
    assert "FAIL ss" not in result.stdout and "FAIL ff" not in result.stdout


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
    assert "FAIL clock tree: corner ff, tt missing" in result.stdout


def test_table_without_tt_fails(tmp_path):
    result = run(*tables(tmp_path, corners=("ss", "ff")))
    assert result.returncode == 1
    assert "FAIL clock tree: corner tt missing" in result.stdout


def test_missing_memory_fails(tmp_path):
    result = run(*tables(tmp_path), "--memories", "2")
    assert result.returncode == 1
    assert "FAIL ss: 1 memory clock pins, not 2" in result.stdout
