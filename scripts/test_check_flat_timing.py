"""Flat timing check on a small top with two tiles: met and missed clocks, groups without paths, and good, short or
missing parasitics."""
import os
import subprocess
import sys
from pathlib import Path

from netlist_reader import parse

SCRIPT = Path(__file__).with_name("check_flat_timing.py")
CASES = Path(__file__).parent.parent / "tests" / "cases" / "checks"
LIBS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lib" / "NLDM"
GROUPS = {"SEQ": "220123.lib", "INVBUF": "220122.lib.gz", "SIMPLE": "211120.lib.gz"}

# A tile with a flop at each edge and two control flops
TILE = """\
module timing_tile (clk, west_data, east_data, pipe_en, rst_n, scan_en, scan_in, scan_out);
  input clk;
  input west_data;
  output east_data;
  input pipe_en;
  input rst_n;
  input scan_en;
  input scan_in;
  output scan_out;
  wire west_qn;
  wire middle;
  wire east_qn;
  wire enable_qn;
  wire reset_qn;
  wire both;
  wire scan_mode;
  wire mode_qn;

  DFFHQNx1_ASAP7_75t_L west (.CLK(clk), .D(west_data), .QN(west_qn));
  INVx1_ASAP7_75t_L turn (.A(west_qn), .Y(middle));
  DFFHQNx1_ASAP7_75t_L east (.CLK(clk), .D(middle), .QN(east_qn));
  BUFx2_ASAP7_75t_L drive (.A(east_qn), .Y(east_data));
  DFFHQNx1_ASAP7_75t_L enable (.CLK(clk), .D(pipe_en), .QN(enable_qn));
  DFFHQNx1_ASAP7_75t_L reset (.CLK(clk), .D(rst_n), .QN(reset_qn));
  AND2x2_ASAP7_75t_L join (.A(enable_qn), .B(reset_qn), .Y(both));
  AND2x2_ASAP7_75t_L test (.A(both), .B(scan_en), .Y(scan_mode));
  DFFHQNx1_ASAP7_75t_L mode (.CLK(clk), .D(scan_mode), .QN(mode_qn));
  BUFx2_ASAP7_75t_L pass (.A(scan_in), .Y(scan_out));
endmodule
"""

# A top flop, two tiles in a row, a top flop after them and one beside
TOP = """\
module timing_top (clk, data_in, data_out, pipe_en, rst_n, scan_en, scan_in, scan_out);
  input clk;
  input data_in;
  output data_out;
  input pipe_en;
  input rst_n;
  input scan_en;
  input scan_in;
  output scan_out;
  wire feed_qn;
  wire between;
  wire last;
  wire scan_between;
  wire echo_qn;

  DFFHQNx1_ASAP7_75t_L feed (.CLK(clk), .D(data_in), .QN(feed_qn));
  timing_tile u_tile_0 (.clk(clk), .west_data(feed_qn), .east_data(between), .pipe_en(pipe_en), .rst_n(rst_n),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_between));
  timing_tile u_tile_1 (.clk(clk), .west_data(between), .east_data(last), .pipe_en(pipe_en), .rst_n(rst_n),
    .scan_en(scan_en), .scan_in(scan_between), .scan_out(scan_out));
  DFFHQNx1_ASAP7_75t_L collect (.CLK(clk), .D(last), .QN(data_out));
  DFFHQNx1_ASAP7_75t_L echo (.CLK(clk), .D(feed_qn), .QN(echo_qn));
endmodule
"""
OUTPUTS = {"QN", "Y", "east_data", "scan_out", "data_out"}


def spef(text, drop=(), extra=()):
    """Parasitics of every net: 0.5 fF on each pin and 10 ohm from the driver to each load. drop leaves nets out,
    extra adds nets that the netlist lacks."""
    module = next(iter(parse(text, "test netlist", {}).values()))
    nets = {}
    for port, direction in module.ports.items():
        nets.setdefault(port, []).append(f"*P {port} {'O' if direction == 'output' else 'I'}")
    for instance, (_, pins) in module.instances.items():
        for pin, bits in pins.items():
            for bit in bits:
                nets.setdefault(bit, []).append(f"*I {instance}:{pin} {'O' if pin in OUTPUTS else 'I'}")
    lines = ["*SPEF \"IEEE 1481-1998\"", f"*DESIGN \"{module.name}\"", "*DATE \"0\"", "*VENDOR \"test\"",
             "*PROGRAM \"test\"", "*VERSION \"1\"", "*DESIGN_FLOW \"PIN_CAP NONE\"", "*DIVIDER /", "*DELIMITER :",
             "*BUS_DELIMITER [ ]", "*T_UNIT 1 PS", "*C_UNIT 1 FF", "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", "", "*PORTS"]
    lines += [f"{port} {'O' if direction == 'output' else 'I'}" for port, direction in module.ports.items()]
    for net in sorted(set(nets) - set(drop)) + list(extra):
        connections = nets.get(net, [f"*P {net} I"])
        nodes = [connection.split()[1] for connection in connections]
        driver = next((connection.split()[1] for connection in connections
                       if connection.startswith("*I") and connection.endswith(" O")
                       or connection.startswith("*P") and connection.endswith(" I")), nodes[0])
        lines += ["", f"*D_NET {net} {0.5 * len(nodes)}", "*CONN"] + connections + ["*CAP"]
        lines += [f"{index} {node} 0.5" for index, node in enumerate(nodes, 1)]
        loads = [node for node in nodes if node != driver]
        if loads:
            lines += ["*RES"] + [f"{index} {driver} {node} 10" for index, node in enumerate(loads, 1)]
        lines.append("*END")
    return "\n".join(lines) + "\n"


def run(tmp_path, sdc, *extra, top=TOP):
    (tmp_path / "top.v").write_text(top)
    (tmp_path / "tile.v").write_text(TILE)
    command = [sys.executable, str(SCRIPT), "--top", "timing_top", "--tile", "timing_tile", "--work",
               str(tmp_path / "work"), "--top-netlist", str(tmp_path / "top.v"), "--tile-netlist",
               str(tmp_path / "tile.v"), "--sdc", str(CASES / sdc), *extra]
    for corner in ("SS", "FF"):
        for group, suffix in GROUPS.items():
            command += [f"--{corner.lower()}-lib", str(LIBS / f"asap7sc7p5t_{group}_LVT_{corner}_nldm_{suffix}")]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout


def constraints(tmp_path, *lines):
    """The met clock's constraints with lines added."""
    path = tmp_path / "added.sdc"
    path.write_text((CASES / "timing_met.sdc").read_text() + "\n".join(lines) + "\n")
    return str(path)


def test_met_clock_passes(tmp_path):
    code, text = run(tmp_path, "timing_met.sdc", "--no-parasitics")
    assert code == 0, text
    table = text.split("group", 1)[1]
    for group in ("neighbour u_tile_0 u_tile_1", "top to u_tile_0 west", "top to u_tile_1 controls",
                  "u_tile_1 east to top", "input data_in", "input scan_en", "output data_out", "output scan_out",
                  "ending in top", "ending in u_tile_1", "whole design"):
        assert group in table
    assert "no path" not in table


def test_missed_clock_fails(tmp_path):
    code, text = run(tmp_path, "timing_missed.sdc", "--no-parasitics")
    assert code == 1
    assert "setup SS neighbour u_tile_0 u_tile_1" in text
    assert "setup SS input data_in" in text


def test_missed_hold_fails(tmp_path):
    sdc = constraints(tmp_path, "set_clock_uncertainty -hold 300 [get_clocks clk]")
    code, text = run(tmp_path, sdc, "--no-parasitics")
    assert code == 1
    assert "hold FF neighbour u_tile_0 u_tile_1" in text and "hold SS top to u_tile_1 controls" in text


def test_held_port_has_no_paths(tmp_path):
    sdc = constraints(tmp_path, "set_case_analysis 0 [get_ports scan_en]")
    code, text = run(tmp_path, sdc, "--no-parasitics")
    assert code == 0, text
    assert "hold FF input scan_en: held at 0 by case analysis" in text


def test_port_without_paths_fails(tmp_path):
    code, text = run(tmp_path, "timing_met.sdc", "--no-parasitics", top=TOP.replace(".D(data_in)", ".D(1'b0)"))
    assert code == 1
    assert "setup SS input data_in: no path" in text and "hold FF input data_in: no path" in text


def test_wrong_copy_count_fails(tmp_path):
    code, text = run(tmp_path, "timing_met.sdc", "--no-parasitics", "--copies", "3")
    assert code == 1 and "2 copies of timing_tile" in text


def parasitics(tmp_path, **changes):
    (tmp_path / "top.spef").write_text(spef(TOP))
    (tmp_path / "tile.spef").write_text(spef(TILE, **changes))
    return ["--top-spef", str(tmp_path / "top.spef"), "--tile-spef", str(tmp_path / "tile.spef")]


def test_matching_parasitics_pass(tmp_path):
    code, text = run(tmp_path, "timing_met.sdc", *parasitics(tmp_path))
    assert code == 0, text
    assert "0 loaded nets without parasitics" in text


def test_net_without_parasitics_fails(tmp_path):
    code, text = run(tmp_path, "timing_met.sdc", *parasitics(tmp_path, drop=["middle"]))
    assert code == 1 and "2 loaded nets lack parasitics" in text


def test_parasitics_of_another_netlist_fail(tmp_path):
    code, text = run(tmp_path, "timing_met.sdc", *parasitics(tmp_path, extra=["stranger"]))
    assert code == 1 and "match nothing in the netlists" in text


def test_missing_parasitics_fail(tmp_path):
    code, text = run(tmp_path, "timing_met.sdc", "--top-spef", str(tmp_path / "none.spef"))
    assert code == 1 and "no SPEF of the top" in text
