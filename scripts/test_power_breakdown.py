"""A small top with a gated clock, a memory and a tile: its tables, and the inputs that must fail."""
import json
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).with_name("power_breakdown.py")

LEF = """VERSION 5.8 ;
MACRO BUFx2_ASAP7_75t_L
  CLASS CORE ;
  SIZE 0.432 BY 0.27 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END BUFx2_ASAP7_75t_L
MACRO ICGx1_ASAP7_75t_L
  CLASS CORE ;
  SIZE 1.08 BY 0.27 ;
  PIN ENA
    DIRECTION INPUT ;
  END ENA
  PIN SE
    DIRECTION INPUT ;
  END SE
  PIN CLK
    DIRECTION INPUT ;
  END CLK
  PIN GCLK
    DIRECTION OUTPUT ;
  END GCLK
END ICGx1_ASAP7_75t_L
MACRO SDFHx1_ASAP7_75t_L
  CLASS CORE ;
  SIZE 1.296 BY 0.27 ;
  PIN D
    DIRECTION INPUT ;
  END D
  PIN SE
    DIRECTION INPUT ;
  END SE
  PIN SI
    DIRECTION INPUT ;
  END SI
  PIN CLK
    DIRECTION INPUT ;
  END CLK
  PIN QN
    DIRECTION OUTPUT ;
  END QN
END SDFHx1_ASAP7_75t_L
MACRO AND2x2_ASAP7_75t_L
  CLASS CORE ;
  SIZE 0.324 BY 0.27 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN B
    DIRECTION INPUT ;
  END B
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END AND2x2_ASAP7_75t_L
MACRO FILLER_ASAP7_75t_L
  CLASS CORE SPACER ;
  SIZE 0.054 BY 0.27 ;
END FILLER_ASAP7_75t_L
MACRO fakeram_256x128
  CLASS BLOCK ;
  SIZE 50 BY 50 ;
  PIN clk
    DIRECTION INPUT ;
  END clk
  PIN rd_out
    DIRECTION OUTPUT ;
  END rd_out
END fakeram_256x128
MACRO dpd_tile
  CLASS BLOCK ;
  SIZE 54 BY 160 ;
  PIN clk
    DIRECTION INPUT ;
  END clk
  PIN west_best
    DIRECTION INPUT ;
  END west_best
  PIN east_best
    DIRECTION OUTPUT ;
  END east_best
END dpd_tile
END LIBRARY
"""

NETLIST = r"""module dpd_top (clk, en, d, q);
 input clk;
 input en;
 input d;
 output q;
 wire clk_root;
 wire gated;
 wire gated_buffered;
 wire q0;
 wire q1;
 wire q2;
 wire logic;
 wire ram_out;
 wire tile_out;
 BUFx2_ASAP7_75t_L clkbuf_0_clk (.A(clk), .Y(clk_root));
 ICGx1_ASAP7_75t_L \clockgate$_1  (.ENA(en), .SE(1'b0), .CLK(clk_root), .GCLK(gated));
 BUFx2_ASAP7_75t_L clkbuf_1_gated (.A(gated), .Y(gated_buffered));
 SDFHx1_ASAP7_75t_L \u_feed.a$_DFFE_PP_  (.D(d), .SE(1'b0), .SI(1'b0), .CLK(gated_buffered), .QN(q0));
 SDFHx1_ASAP7_75t_L \u_feed.b$_DFFE_PP_  (.D(logic), .SE(1'b0), .SI(1'b0), .CLK(gated_buffered), .QN(q1));
 SDFHx1_ASAP7_75t_L \u_out.c$_DFF_P_  (.D(ram_out), .SE(1'b0), .SI(1'b0), .CLK(clk_root), .QN(q2));
 AND2x2_ASAP7_75t_L _001_ (.A(q0), .B(tile_out), .Y(logic));
 fakeram_256x128 \u_feed.u_macro  (.clk(clk_root), .rd_out(ram_out));
 dpd_tile u_tile_0 (.clk(clk_root), .west_best(q1), .east_best(tile_out));
 assign q = q2;
endmodule
"""

INSTANCES = [
    ("clkbuf_0_clk", "BUFx2_ASAP7_75t_L", 0.20, 0.30, 0.01),
    ("clockgate$_1", "ICGx1_ASAP7_75t_L", 0.10, 0.05, 0.01),
    ("clkbuf_1_gated", "BUFx2_ASAP7_75t_L", 0.05, 0.10, 0.01),
    ("u_feed.a$_DFFE_PP_", "SDFHx1_ASAP7_75t_L", 0.30, 0.02, 0.01),
    ("u_feed.b$_DFFE_PP_", "SDFHx1_ASAP7_75t_L", 0.30, 0.02, 0.01),
    ("u_out.c$_DFF_P_", "SDFHx1_ASAP7_75t_L", 0.40, 0.03, 0.01),
    ("_001_", "AND2x2_ASAP7_75t_L", 0.05, 0.08, 0.02),
    ("u_feed.u_macro", "fakeram_256x128", 3.00, 0.10, 0.50),
    ("u_tile_0", "dpd_tile", 8.00, 5.00, 1.00),
    ("FILLER_0_1", "FILLER_ASAP7_75t_L", 0.0, 0.0, 0.0),
]


def write_level(tmp_path, instances=INSTANCES, figures=None, lines=None):
    (tmp_path / "cells.lef").write_text(LEF)
    (tmp_path / "dpd_top.v").write_text(NETLIST)
    components = "".join(f"- {name.replace('$', chr(92) + '$')} {master} + PLACED ( 0 0 ) N ;\n"
                         for name, master, *_ in instances)
    (tmp_path / "dpd_top.def").write_text(
        "VERSION 5.8 ;\nDESIGN dpd_top ;\nUNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 100000 100000 ) ;\n"
        f"COMPONENTS {len(instances)} ;\n{components}END COMPONENTS\nEND DESIGN\n")
    run = tmp_path / "run"
    (run / "power").mkdir(parents=True)
    rows = ["instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"]
    for name, master, internal, switching, leakage in instances:
        rows.append(f"{name}\t{master}\t{internal / 1e3}\t{switching / 1e3}\t{leakage / 1e3}\t"
                    f"{(internal + switching + leakage) / 1e3}")
    if lines is not None:
        rows = lines(rows)
    (run / "power" / "instances.tsv").write_text("\n".join(rows) + "\n")
    power = {name: internal + switching + leakage for name, _, internal, switching, leakage in instances}
    clock = sum(power[name] for name in ("clkbuf_0_clk", "clockgate$_1", "clkbuf_1_gated"))
    registers = sum(power[name] for name in power if name.startswith("u_") and "$" in name)
    found = {
        "power_mw": sum(power.values()),
        "internal_power_mw": sum(row[2] for row in instances),
        "switching_power_mw": sum(row[3] for row in instances),
        "leakage_power_mw": sum(row[4] for row in instances),
        "clock_power_mw": clock,
        "sequential_power_mw": registers,
        "combinational_power_mw": power["_001_"],
        "macro_power_mw": power["u_feed.u_macro"] + power["u_tile_0"],
    }
    found.update(figures or {})
    (run / "report.json").write_text(json.dumps({"figures": found}))
    pins = tmp_path / "clock_pins.tsv"
    pins.write_text("instance\tmaster\tpin\tclock_pin_internal_mw\tcell_internal_mw\n"
                    "u_feed.a$_DFFE_PP_\tSDFHx1_ASAP7_75t_L\tCLK\t0.1\t0.3\n"
                    "u_feed.b$_DFFE_PP_\tSDFHx1_ASAP7_75t_L\tCLK\t0.1\t0.3\n"
                    "u_out.c$_DFF_P_\tSDFHx1_ASAP7_75t_L\tCLK\t0.2\t0.4\n"
                    "u_feed.u_macro\tfakeram_256x128\tclk\t1.0\t3.0\n")
    return run, pins


def run_script(tmp_path, run, pins=None, *extra):
    command = [sys.executable, str(SCRIPT), "--run", str(run), "--netlist", str(tmp_path / "dpd_top.v"),
               "--def", str(tmp_path / "dpd_top.def"), "--lef", str(tmp_path / "cells.lef"), "--level", "dpd_top"]
    if pins:
        command += ["--clock-pins", str(pins)]
    command += list(extra)
    return subprocess.run(command, capture_output=True, text=True)


def tables_of(text):
    """Each list-table as {first cell: other cells}."""
    tables = []
    for line in text.splitlines():
        if line.startswith(".. list-table::"):
            tables.append({})
        elif line.startswith("   * - "):
            key = line[7:]
            tables[-1][key] = []
        elif line.startswith("     - ") and tables:
            tables[-1][key].append(line[7:])
    return tables


def test_groups_units_and_gates(tmp_path):
    run, pins = write_level(tmp_path)
    result = run_script(tmp_path, run, pins)
    assert result.returncode == 0, result.stderr
    groups, run_groups, units, tree, histogram = tables_of(result.stdout)
    # gates and buffers 0.80 mW dynamic, clock pins 0.4 + 1.0 mW
    assert groups["clock network"][1] == "2.200"
    assert groups["of which gates, buffers and clock nets"] == ["3", "0.800", "4.1%"]
    assert groups["of which the clock pins of registers"][:2] == ["3", "0.400"]
    assert groups["of which the clock pins of memories"][:2] == ["1", "1.000"]
    assert groups["registers, without clock pins"][:2] == ["3", "0.670"]
    assert groups["memories, without clock pins"][:2] == ["1", "2.100"]
    assert groups["tiles"][:2] == ["1", "14.000"]
    assert groups["leakage, tiles aside"][1] == "0.580"
    assert groups["total"][1:] == ["19.680", "100.0%"]
    assert groups["fill, decap and tap cells"] == ["1", "0.000", "0.0%"]
    assert groups["combinational logic"][:2] == ["1", "0.130"]
    assert units["``u_feed``"][:3] == ["6", "0.320", "0.660"]
    assert units["``u_out``"][2] == "0.440"
    assert units["``u_tile_0``"][-2] == "14.000"
    assert units["clock tree, shared"][:2] == ["1", "0.510"]
    assert units["fill, decap and tap cells"][0] == "1"
    assert tree["clock gates (ICG)"] == ["1"]
    assert tree["clock buffers and inverters"] == ["2"]
    assert tree["registers behind a gate"] == ["2"]
    assert tree["registers on the ungated tree"] == ["1"]
    assert tree["memories behind a gate"] == ["0 of 1"]
    assert tree["tiles behind a gate"] == ["0 of 1"]
    assert tree["registers per gate, min / median / max"] == ["2 / 2 / 2"]
    assert histogram["2 to 3"] == ["1"]
    assert run_groups["clock (``clock_power_mw``)"] == ["0.830", "0.830"]
    assert units["total"][-2:] == ["19.680", "100.0%"]


def test_fixed_memory_power_and_tiles_from_their_own_run(tmp_path):
    level = [row if row[0] != "u_tile_0" else ("u_tile_0", "dpd_tile", 0.0, 0.0, 0.0) for row in INSTANCES]
    run, pins = write_level(tmp_path, instances=level, figures={"power_mw": 5.68 + 2.0, "macro_power_mw": 5.6})
    limits = tmp_path / "top.limits.toml"
    limits.write_text('[power.macro_mw]\nfakeram_256x128 = 2.0\n')
    tile = tmp_path / "tile_run"
    tile.mkdir()
    (tile / "report.json").write_text(json.dumps({"figures": {
        "power_mw": 14.0, "internal_power_mw": 8.0, "switching_power_mw": 5.0, "leakage_power_mw": 1.0,
        "clock_power_mw": 1.0, "sequential_power_mw": 1.0, "combinational_power_mw": 12.0, "macro_power_mw": 0.0}}))
    result = run_script(tmp_path, run, pins, "--limits", str(limits), "--tile-run", str(tile))
    assert result.returncode == 0, result.stderr
    groups, _, units, _, _ = tables_of(result.stdout)
    assert groups["memories, fixed power of the configuration"][:2] == ["1", "2.000"]
    assert groups["total"][1:] == ["7.680", "100.0%"]
    assert groups["tiles at their own run's 14.000 mW, outside the run's total"][:2] == ["1", "14.000"]
    assert groups["total with the tiles"] == ["", "21.680", ""]
    assert units["``u_tile_0``, own run"][-2] == "14.000"
    assert units["``u_feed``"][-2] == "6.730"
    assert units["total"][-2] == "21.680"

    result = run_script(tmp_path, run, pins, "--tile-run", str(tile))
    assert result.returncode == 1 and "apart, at most 1%" in result.stderr


def test_tiles_counted_in_the_run_at_their_own_power(tmp_path):
    level = [row if row[0] != "u_tile_0" else ("u_tile_0", "dpd_tile", 0.0, 0.0, 0.0) for row in INSTANCES]
    run, pins = write_level(tmp_path, instances=level,
                            figures={"power_mw": 5.68 + 2.0 + 14.0, "macro_power_mw": 5.6 + 14.0})
    limits = tmp_path / "top.limits.toml"
    limits.write_text('[power.macro_mw]\nfakeram_256x128 = 2.0\n')
    tile = tmp_path / "tile_run"
    tile.mkdir()
    (tile / "report.json").write_text(json.dumps({"figures": {
        "power_mw": 14.0, "internal_power_mw": 8.0, "switching_power_mw": 5.0, "leakage_power_mw": 1.0,
        "clock_power_mw": 1.0, "sequential_power_mw": 1.0, "combinational_power_mw": 12.0, "macro_power_mw": 0.0}}))
    result = run_script(tmp_path, run, pins, "--limits", str(limits), "--tile-run", str(tile))
    assert result.returncode == 0, result.stderr
    groups, _, units, _, _ = tables_of(result.stdout)
    assert groups["tiles at their own run's 14.000 mW"][:2] == ["1", "14.000"]
    assert groups["total"][1:] == ["21.680", "100.0%"]
    assert "total with the tiles" not in groups
    assert units["``u_tile_0``, own run"][-2] == "14.000"
    assert units["total"][-2:] == ["21.680", "100.0%"]

    # Without the tile's run the same figures leave 14 mW unexplained
    result = run_script(tmp_path, run, pins, "--limits", str(limits))
    assert result.returncode == 1 and "apart, at most 1%" in result.stderr


def test_session_that_differs_from_the_run_fails(tmp_path):
    run, pins = write_level(tmp_path)
    pins.write_text(pins.read_text().replace("\t3.0\n", "\t3.5\n"))
    result = run_script(tmp_path, run, pins)
    assert result.returncode == 1 and "in the timer's session" in result.stderr


def test_truncated_instances_fail(tmp_path):
    run, pins = write_level(tmp_path, lines=lambda rows: rows[:-3] + [rows[-3][:25]])
    result = run_script(tmp_path, run, pins)
    assert result.returncode == 1
    assert "fields, expected 6" in result.stderr


def test_unparsed_figure_fails(tmp_path):
    run, pins = write_level(tmp_path, lines=lambda rows: rows[:2] + [rows[2].replace("0.0001", "n/a")] + rows[3:])
    result = run_script(tmp_path, run, pins)
    assert result.returncode == 1 and "unparsed figure" in result.stderr


def test_total_off_by_more_than_one_percent_fails(tmp_path):
    run, pins = write_level(tmp_path, figures={"power_mw": 24.0})
    result = run_script(tmp_path, run, pins)
    assert result.returncode == 1 and "apart, at most 1%" in result.stderr


def test_missing_file_fails(tmp_path):
    run, pins = write_level(tmp_path)
    (run / "report.json").unlink()
    result = run_script(tmp_path, run, pins)
    assert result.returncode == 1 and "report.json" in result.stderr


def test_instance_outside_the_layout_fails(tmp_path):
    run, pins = write_level(tmp_path, lines=lambda rows: rows + ["ghost\tBUFx2_ASAP7_75t_L\t0\t0\t0\t0"])
    result = run_script(tmp_path, run, pins)
    assert result.returncode == 1 and "ghost of the run is in neither" in result.stderr


def test_clock_pins_must_cover_every_register(tmp_path):
    run, pins = write_level(tmp_path)
    pins.write_text("\n".join(pins.read_text().splitlines()[:-2]) + "\n")
    result = run_script(tmp_path, run, pins)
    assert result.returncode == 1 and "no clock pin power" in result.stderr
