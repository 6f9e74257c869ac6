"""The small top of the power breakdown's tests, split at its clock gate, and the inputs that must fail."""
import subprocess
import sys
from pathlib import Path

from test_power_breakdown import INSTANCES, tables_of, write_level

SCRIPT = Path(__file__).with_name("clock_split.py")

GATE_PIN = "clockgate$_1\tICGx1_ASAP7_75t_L\tCLK\t0.04\t0.1\n"


def write_split(tmp_path, activity=None, log=None, command=None, gate_pin=GATE_PIN, **level):
    run, pins = write_level(tmp_path, **level)
    pins.write_text(pins.read_text() + gate_pin)
    folder = run / "activity"
    folder.mkdir()
    (folder / "activity.tcl").write_text(activity if activity is not None else
                                         'set "::so::activity(clk)" {2.7e+09 0.5}\n'
                                         'set "::so::activity(u_feed.u_macro.ce_in)" {1e+08 0.25}\n'
                                         "foreach {objects setter} [list] {}\n")
    (folder / "run.log").write_text(log if log is not None else "BENCH PASS\nSIGNOFF clock clk 0.741000 1000\n")
    (folder / "run.log.cmd").write_text(command if command is not None else "bench +test=workload +period_ns=0.741\n")
    return run, pins


def run_split(tmp_path, run, pins, *extra):
    command = [sys.executable, str(SCRIPT), "--run", str(run), "--netlist", str(tmp_path / "dpd_top.v"),
               "--lef", str(tmp_path / "cells.lef"), "--level", "dpd_top", "--clock-pins", str(pins), *extra]
    return subprocess.run(command, capture_output=True, text=True)


def test_split_at_the_gate(tmp_path):
    run, pins = write_split(tmp_path)
    result = run_split(tmp_path, run, pins, "--branch", r"u_out\.")
    assert result.returncode == 0, result.stderr
    groups, parts, memories = tables_of(result.stdout)
    # The root buffer's 0.50 mW goes a quarter each to the gate, the branch, the memory and the tile.
    for sink in ("the clock gates", "the pass-through branch", "memories", "tiles"):
        assert groups[f"tree ahead of the gates, toward {sink}"] == ["a", "", "0.050", "0.075", "0.125"]
    assert groups["clock gates, their clock pins"] == ["b", "1", "0.040", "0.000", "0.040"]
    assert groups["clock gates, the rest and their output nets"] == ["b", "1", "0.060", "0.050", "0.110"]
    assert groups["repeaters behind the gates"] == ["b", "1", "0.050", "0.100", "0.150"]
    assert groups["clock pins of the gated registers"] == ["b", "2", "0.200", "0.000", "0.200"]
    assert groups["clock pins of the pass-through branch's registers"] == ["c", "1", "0.200", "0.000", "0.200"]
    assert groups["clock pins of memories"] == ["", "1", "1.000", "0.000", "1.000"]
    assert groups["clock network"] == ["", "", "1.750", "0.450", "2.200"]
    assert parts["tree ahead of the gates"] == ["a", "1", "0.500"]
    assert parts["gates, repeaters behind them, gated registers' clock pins"] == ["b", "2 cells, 2 registers", "0.500"]
    assert parts["pass-through branch, with its share of the tree"] == ["c", "1 registers", "0.325"]
    assert parts["of which repeaters that clock the branch alone"] == ["c", "0", "0.000"]
    assert memories["``u_feed.u_macro``"] == ["fakeram_256x128", "1.000", "250", "25.0%", "0.250"]


def test_window_counts_its_own_cycles(tmp_path):
    run, pins = write_split(tmp_path, command="bench +so_from_ns=0 +so_to_ns=74.1\n")
    result = run_split(tmp_path, run, pins)
    assert result.returncode == 0, result.stderr
    assert tables_of(result.stdout)[-1]["``u_feed.u_macro``"][2] == "25"


def test_gates_without_clock_pin_power_fail(tmp_path):
    run, pins = write_split(tmp_path, gate_pin="")
    result = run_split(tmp_path, run, pins)
    assert result.returncode == 1 and "CLOCK_GATES=1" in result.stderr


def test_missing_activity_fails(tmp_path):
    run, pins = write_split(tmp_path)
    (run / "activity" / "activity.tcl").unlink()
    result = run_split(tmp_path, run, pins)
    assert result.returncode == 1 and "activity.tcl" in result.stderr


def test_unparsed_activity_line_fails(tmp_path):
    run, pins = write_split(tmp_path, activity='set "::so::activity(u_feed.u_macro.ce_in)" {1e+08}\n')
    result = run_split(tmp_path, run, pins)
    assert result.returncode == 1 and "unparsed activity line" in result.stderr


def test_memory_without_chip_enable_activity_fails(tmp_path):
    run, pins = write_split(tmp_path, activity='set "::so::activity(clk)" {2.7e+09 0.5}\n')
    result = run_split(tmp_path, run, pins)
    assert result.returncode == 1 and "no activity for u_feed.u_macro.ce_in" in result.stderr


def test_log_without_the_clock_line_fails(tmp_path):
    run, pins = write_split(tmp_path, log="BENCH PASS\n")
    result = run_split(tmp_path, run, pins)
    assert result.returncode == 1 and "SIGNOFF clock clk" in result.stderr


def test_report_without_power_fails(tmp_path):
    run, pins = write_split(tmp_path)
    (run / "report.json").write_text('{"figures": {}}')
    result = run_split(tmp_path, run, pins)
    assert result.returncode == 1 and "no power figures" in result.stderr


def test_tree_that_misses_the_run_clock_figure_fails(tmp_path):
    run, pins = write_split(tmp_path, figures={"clock_power_mw": 0.9})
    result = run_split(tmp_path, run, pins)
    assert result.returncode == 1 and "clock_power_mw" in result.stderr


def test_session_that_differs_from_the_run_fails(tmp_path):
    run, pins = write_split(tmp_path, gate_pin=GATE_PIN.replace("\t0.1\n", "\t0.2\n"))
    result = run_split(tmp_path, run, pins)
    assert result.returncode == 1 and "in the timer's session" in result.stderr


def test_gate_behind_a_gate(tmp_path):
    level = INSTANCES + [("clockgate$_2", "ICGx1_ASAP7_75t_L", 0.02, 0.01, 0.01)]
    run, pins = write_split(tmp_path, instances=level, figures={"clock_power_mw": 0.87},
                            gate_pin=GATE_PIN + "clockgate$_2\tICGx1_ASAP7_75t_L\tCLK\t0.01\t0.02\n")
    netlist = tmp_path / "dpd_top.v"
    text = netlist.read_text().replace(" wire q2;", " wire q2;\n wire inner;")
    text = text.replace(".SI(1'b0), .CLK(gated_buffered), .QN(q1)", ".SI(1'b0), .CLK(inner), .QN(q1)")
    text = text.replace(" AND2x2", " ICGx1_ASAP7_75t_L \\clockgate$_2  (.ENA(en), .SE(1'b0), .CLK(gated_buffered), "
                        ".GCLK(inner));\n AND2x2", 1)
    netlist.write_text(text)
    result = run_split(tmp_path, run, pins)
    assert result.returncode == 0, result.stderr
    groups = tables_of(result.stdout)[0]
    assert "1 of the gates is clocked through another gate." in result.stdout
    assert groups["clock gates, their clock pins"] == ["b", "2", "0.050", "0.000", "0.050"]
    assert groups["clock pins of the gated registers"] == ["b", "2", "0.200", "0.000", "0.200"]
