"""Scan shift check on small netlists: good chains, and chains broken in the netlist or in simulation."""
import os
import subprocess
import sys
from pathlib import Path

from cell_models import expression

SCRIPT = Path(__file__).with_name("check_scan_shift.py")
CASES = Path(__file__).parent.parent / "tests" / "cases" / "checks"
KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
LIBERTY = ["asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib", "asap7sc7p5t_SEQ_SLVT_TT_nldm_220123.lib",
           "asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz", "asap7sc7p5t_SIMPLE_LVT_TT_nldm_211120.lib.gz"]


def run(tmp_path, top, *netlists):
    command = [sys.executable, str(SCRIPT), "--top", top, "--chains", "2", "--work", str(tmp_path),
               "--lef", str(KIT / "lef" / "asap7sc7p5t_28_L_1x_220121a.lef"),
               "--lef", str(KIT / "lef" / "asap7sc7p5t_28_SL_1x_220121a.lef")]
    command += [argument for name in LIBERTY for argument in ("--liberty", str(KIT / "lib" / "NLDM" / name))]
    command += [argument for name in netlists for argument in ("--netlist", str(CASES / name))]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout


def test_good_block_shifts(tmp_path):
    code, text = run(tmp_path, "scan_block", "scan_block.v")
    assert code == 0, text
    assert "chain 0: 129 of 129 bits as expected after 2 flops" in text


def test_enable_tied_low_fails_in_simulation(tmp_path):
    code, text = run(tmp_path, "scan_block", "scan_block_enable_low.v")
    assert code == 1 and "chain 0: 129 of 129 bits wrong" in text


def test_gate_without_test_enable_fails_in_simulation(tmp_path):
    code, text = run(tmp_path, "scan_block", "scan_block_gate_off.v")
    assert code == 1 and "chain 1:" in text and "bits wrong" in text


def test_chain_through_a_gate_fails(tmp_path):
    code, text = run(tmp_path, "scan_block", "scan_block_broken.v")
    assert code == 1 and "passes through invert (NAND2xp5_ASAP7_75t_L)" in text


def test_top_shifts_through_its_blocks(tmp_path):
    code, text = run(tmp_path, "scan_top", "scan_top.v", "scan_block.v")
    assert code == 0, text
    assert "chain 1: 129 of 129 bits as expected after 5 flops" in text


def test_top_with_a_broken_block_fails(tmp_path):
    code, text = run(tmp_path, "scan_top", "scan_top.v", "scan_block_gate_off.v")
    assert code == 1 and "FAIL scan shift" in text


def test_liberty_precedence():
    assert expression("A ^ B * C") == "((A ^ B) & C)"
    assert expression("!(A + B) C'") == "(~((A | B)) & ~C)"
