"""Cell models from Liberty: a clock gate's statetable, the kit's own gate in simulation, and tables not modelled."""
import os
import subprocess
import sys
from pathlib import Path

import pytest

from cell_models import ModelError, read_cells, model

SCRIPT = Path(__file__).with_name("cell_models.py")
KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
SEQUENTIAL = KIT / "lib" / "NLDM" / "asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib"

GATE = """\
library (small) {
  cell (GATE) {
    clock_gating_integrated_cell : latch_posedge_precontrol;
    statetable ("CLK ENA SE", "IQ") { \\
       table : "L L L : - : L , \\
                L L H : - : H ,\\
                L H L : - : H ,\\
                L H H : - : H ,\\
                H - - : - : N "; }
    pin (IQ) {
      direction : internal;
      internal_node : "IQ";
    }
    pin (GCLK) {
      direction : output;
      state_function : "CLK & IQ";
    }
    pin (CLK) {
      direction : input;
    }
    pin (ENA) {
      direction : input;
    }
    pin (SE) {
      direction : input;
    }
  }
}
"""


def gate_model(tmp_path, text):
    liberty = tmp_path / "small.lib"
    liberty.write_text(text)
    cells = read_cells([liberty], {"GATE"})
    return model("GATE", cells["GATE"])


def test_statetable_becomes_latch(tmp_path):
    text = gate_model(tmp_path, GATE)
    assert "always_latch if (~CLK) IQ <= ((~CLK & SE) | (~CLK & ENA));" in text
    assert "assign GCLK = (CLK & IQ);" in text


def test_edge_row_is_refused(tmp_path):
    with pytest.raises(ModelError, match="not modelled"):
        gate_model(tmp_path, GATE.replace("H - - : - : N", "R - - : - : N"))


def test_state_dependent_row_is_refused(tmp_path):
    with pytest.raises(ModelError, match="not modelled"):
        gate_model(tmp_path, GATE.replace("L H H : - : H", "L H H : L : H"))


BENCH = """\
`timescale 1ns/1ps
module gate_tb;
  logic clk = 1'b0;
  logic enable = 1'b0;
  logic glitch = 1'b0;
  int edges = 0;
  wire gated;
  ICGx2_ASAP7_75t_L u_gate (.CLK(clk), .ENA(enable), .SE(1'b0), .GCLK(gated));
  always @(posedge gated) edges++;
  always @(gated) if (gated && !clk) glitch = 1'b1;
  initial begin
    repeat (4) begin #5 clk = 1'b1; #5 clk = 1'b0; end
    enable = 1'b1;
    repeat (3) begin #5 clk = 1'b1; #2 enable = 1'b0; #3 clk = 1'b0; #1 enable = 1'b1; end
    enable = 1'b0;
    repeat (2) begin #5 clk = 1'b1; #2 enable = 1'b1; #3 clk = 1'b0; #1 enable = 1'b0; end
    $display("edges %0d glitch %0d", edges, glitch);
    $finish;
  end
endmodule
"""


def test_kit_gate_in_simulation(tmp_path):
    cells = tmp_path / "cells.v"
    written = subprocess.run([sys.executable, SCRIPT, "--liberty", SEQUENTIAL, "--cell", "ICGx2_ASAP7_75t_L",
                              "--out", cells], capture_output=True, text=True)
    assert written.returncode == 0, written.stderr
    bench = tmp_path / "gate_tb.sv"
    bench.write_text(BENCH)
    build = subprocess.run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                            "--top-module", "gate_tb", "--Mdir", tmp_path / "obj", cells, bench],
                           capture_output=True, text=True)
    assert build.returncode == 0, build.stdout + build.stderr
    run = subprocess.run([tmp_path / "obj" / "Vgate_tb"], capture_output=True, text=True)
    # An enable that drops while the clock is high takes effect at the next edge only.
    assert "edges 3 glitch 0" in run.stdout


def test_missing_cell_fails(tmp_path):
    result = subprocess.run([sys.executable, SCRIPT, "--liberty", SEQUENTIAL, "--cell", "ICGx9_ASAP7_75t_L",
                             "--out", tmp_path / "cells.v"], capture_output=True, text=True)
    assert result.returncode == 1
    assert "not in the Liberty: ICGx9_ASAP7_75t_L" in result.stderr
