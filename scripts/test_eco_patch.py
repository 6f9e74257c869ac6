"""Tests of the ECO patch search on small netlists with the kit's cells."""

import glob
import os

import pytest

import eco_patch

LIB = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
LIBERTY = sorted(glob.glob(os.path.join(LIB, "asap7sc7p5t_*_LVT_SS_nldm_2*.lib*")))

# One register whose D is a AND b (base) or a OR b (new), both from registers
NETLIST = """
module top (clk, a, b, q);
  input clk;
  input a;
  input b;
  output q;
  wire d;
  wire qa;
  wire qb;
  DFFHQNx1_ASAP7_75t_L \\ra$_DFF_P_  (.CLK(clk), .D(a), .QN(qa));
  DFFHQNx1_ASAP7_75t_L \\rb$_DFF_P_  (.CLK(clk), .D(b), .QN(qb));
  {gate} g (.A(qa), .B(qb), .Y(d));
  DFFHQNx1_ASAP7_75t_L \\r$_{suffix}_  (.CLK(clk), .D(d), .QN(q));
endmodule
"""


def netlist(tmp_path, name, gate, suffix):
    path = tmp_path / name
    path.write_text(NETLIST.replace("{gate}", gate).replace("{suffix}", suffix))
    return eco_patch.Netlist(str(path), "top", LIBERTY)


def build(choice, inputs, mask):
    """Output of a patch's gates for given input tables."""
    place, leaves, gates, output, note = choice
    signals = list(inputs)
    for kind, args in gates:
        function = eco_patch.SPARE_KINDS[kind][1]
        signals.append(function(*(signals[i] for i in args), mask))
    return signals[output]


def test_kit_is_there():
    assert LIBERTY, f"no Liberty of the kit in {LIB}"


def test_patch_gives_the_new_function(tmp_path):
    base = netlist(tmp_path, "base.v", "AND2x2_ASAP7_75t_L", "DFF_P")
    new = netlist(tmp_path, "new.v", "OR2x2_ASAP7_75t_L", "SDFF_PN1")
    choices = eco_patch.patch_one("r", new, base)
    assert choices
    # Every choice must turn the leaves' values into the OR of the two registers' outputs.
    qa, qb, mask = 0b1010, 0b1100, 0b1111
    wanted = qa | qb
    for choice in choices:
        place, leaves, gates, output, note = choice
        tables = []
        for leaf in leaves:
            if "point" in leaf:
                tables.append(qa & qb)
            elif "ra" in leaf:
                tables.append(qa)
            elif "rb" in leaf:
                tables.append(qb)
            elif "net {qa}" in leaf:
                tables.append(qa)
            elif "net {qb}" in leaf:
                tables.append(qb)
            else:
                raise AssertionError(f"unexpected leaf {leaf}")
        assert build(choice, tables, mask) == wanted, choice


def test_unknown_register_fails(tmp_path):
    base = netlist(tmp_path, "base.v", "AND2x2_ASAP7_75t_L", "DFF_P")
    new = netlist(tmp_path, "new.v", "OR2x2_ASAP7_75t_L", "SDFF_PN1")
    with pytest.raises(eco_patch.PatchError):
        eco_patch.patch_one("missing", new, base)


def test_unchanged_register_fails(tmp_path):
    base = netlist(tmp_path, "base.v", "AND2x2_ASAP7_75t_L", "DFF_P")
    same = netlist(tmp_path, "same.v", "AND2x2_ASAP7_75t_L", "DFF_P")
    with pytest.raises(eco_patch.PatchError):
        eco_patch.patch_one("r", same, base)
