"""Scan shift check on small netlists: good chains, chains broken in the netlist or in simulation, scan_en too late."""
import os
import subprocess
import sys
from pathlib import Path

from cell_models import expression

SCRIPT = Path(__file__).with_name("check_scan_shift.py")
KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
LIBERTY = ["asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib", "asap7sc7p5t_SEQ_SLVT_TT_nldm_220123.lib",
           "asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz", "asap7sc7p5t_SIMPLE_LVT_TT_nldm_211120.lib.gz"]

# Two chains: one through an inverter, one through a clock gate whose own enable is low
BLOCK = """\
module scan_block (clk, scan_en, d, q, scan_in, scan_out);
  input clk;
  input scan_en;
  input d;
  output q;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire first_qn;
  wire first_inverted;
  wire second_qn;
  wire gated_clk;
  wire low;
  wire third_qn;
  wire third_delayed;

  SDFHx1_ASAP7_75t_L first (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[0]), .QN(first_qn));
  INVx1_ASAP7_75t_L invert (.A(first_qn), .Y(first_inverted));
  SDFHx1_ASAP7_75t_L second (.CLK(clk), .D(first_qn), .SE(scan_en), .SI(first_inverted), .QN(second_qn));
  BUFx2_ASAP7_75t_L drive (.A(second_qn), .Y(scan_out[0]));

  TIELOx1_ASAP7_75t_L tie (.L(low));
  ICGx1_ASAP7_75t_L gate (.CLK(clk), .ENA(low), .SE(scan_en), .GCLK(gated_clk));
  SDFHx1_ASAP7_75t_L third (.CLK(gated_clk), .D(second_qn), .SE(scan_en), .SI(scan_in[1]), .QN(third_qn));
  HB1xp67_ASAP7_75t_L delay (.A(third_qn), .Y(third_delayed));
  SDFHx2_ASAP7_75t_SL fourth (.CLK(clk), .D(third_qn), .SE(scan_en), .SI(third_delayed), .QN(scan_out[1]));
  BUFx2_ASAP7_75t_L out (.A(third_qn), .Y(q));
endmodule
"""

# Flaws of the block: a test enable tied low, a clock gate that ignores scan_en, a chain through a NAND gate
ENABLE_LOW = BLOCK.replace(".D(first_qn), .SE(scan_en)", ".D(first_qn), .SE(low)")
GATE_OFF = BLOCK.replace(".SE(scan_en), .GCLK(gated_clk)", ".SE(low), .GCLK(gated_clk)")
BROKEN = BLOCK.replace("INVx1_ASAP7_75t_L invert (.A(first_qn), .Y(first_inverted));",
                       "NAND2xp5_ASAP7_75t_L invert (.A(first_qn), .B(d), .Y(first_inverted));")

# One own flop per chain, then two copies of the block in a row
TOP = """\
module scan_top (clk, scan_en, d, q, scan_in, scan_out);
  input clk;
  input scan_en;
  input d;
  output q;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire [1:0] head;
  wire [1:0] middle;
  wire between;
  wire unused;

  SDFHx1_ASAP7_75t_L head_0 (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[0]), .QN(head[0]));
  SDFHx1_ASAP7_75t_L head_1 (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[1]), .QN(head[1]));
  scan_block u_tile_0 (.clk(clk), .scan_en(scan_en), .d(d), .q(between), .scan_in(head), .scan_out(middle));
  scan_block u_tile_1 (.clk(clk), .scan_en(scan_en), .d(between), .q(q), .scan_in(middle), .scan_out(scan_out));
endmodule
"""


def run(tmp_path, top, *netlists, options=()):
    command = [sys.executable, str(SCRIPT), "--top", top, "--chains", "2", "--work", str(tmp_path / "work"), *options,
               "--lef", str(KIT / "lef" / "asap7sc7p5t_28_L_1x_220121a.lef"),
               "--lef", str(KIT / "lef" / "asap7sc7p5t_28_SL_1x_220121a.lef")]
    command += [argument for name in LIBERTY for argument in ("--liberty", str(KIT / "lib" / "NLDM" / name))]
    for index, text in enumerate(netlists):
        path = tmp_path / f"netlist_{index}.v"
        path.write_text(text)
        command += ["--netlist", str(path)]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout


def test_good_block_shifts(tmp_path):
    code, text = run(tmp_path, "scan_block", BLOCK)
    assert code == 0, text
    assert "chain 0: 129 of 129 bits as expected after 2 flops" in text
    assert "scan_en: 1 at 20.000 ns, 0 at 680.000 ns, 1 at 700.000 ns, 0 at 1340.000 ns" in text
    assert "at least 5.000 ns before each of 130 rising clk edges" in text


def test_scan_en_two_cycles_ahead_passes(tmp_path):
    code, text = run(tmp_path, "scan_block", BLOCK, options=("--scan-en-lead", "1.482"))
    assert code == 0, text
    assert "at least 1.482 ns before each of 130 rising clk edges" in text


def test_scan_en_one_cycle_ahead_fails(tmp_path):
    code, text = run(tmp_path, "scan_block", BLOCK, options=("--scan-en-lead", "0.741"))
    assert code == 1, text
    assert "scan_en changed 0.741 ns before the rising clk edge at 20.741 ns, less than SCAN_EN_LEAD_NS" in text
    assert "FAIL scan shift: the bench stopped on an error" in text


def test_enable_tied_low_fails_in_simulation(tmp_path):
    code, text = run(tmp_path, "scan_block", ENABLE_LOW)
    assert code == 1 and "chain 0: 129 of 129 bits wrong" in text


def test_gate_without_test_enable_fails_in_simulation(tmp_path):
    code, text = run(tmp_path, "scan_block", GATE_OFF)
    assert code == 1 and "chain 1:" in text and "bits wrong" in text


def test_chain_through_a_gate_fails(tmp_path):
    code, text = run(tmp_path, "scan_block", BROKEN)
    assert code == 1 and "passes through invert (NAND2xp5_ASAP7_75t_L)" in text


def test_top_shifts_through_its_blocks(tmp_path):
    code, text = run(tmp_path, "scan_top", TOP, BLOCK)
    assert code == 0, text
    assert "chain 1: 129 of 129 bits as expected after 5 flops" in text


def test_top_with_a_broken_block_fails(tmp_path):
    code, text = run(tmp_path, "scan_top", TOP, GATE_OFF)
    assert code == 1 and "FAIL scan shift" in text


def test_liberty_precedence():
    assert expression("A ^ B * C") == "((A ^ B) & C)"
    assert expression("!(A + B) C'") == "(~((A | B)) & ~C)"
