"""Pass-through pin check on a small top of three tiles and a two-bit bus, written here, and on its flaws."""
import csv
import os
import subprocess
import sys
from pathlib import Path

import pytest

SCRIPT = Path(__file__).with_name("passthrough_pins.py")
KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
LIBERTY = [KIT / "lib" / "NLDM" / name for name in
           ("asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib", "asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz")]

BITS = ["valid", "data[0]", "data[1]"]
TILES = 3
TILE_WIDTH = 20000
TILE_HEIGHT = 10000
TILE_Y = 2000
FLOP = "SDFHx1_ASAP7_75t_L"
INVERTER = "INVx1_ASAP7_75t_L"
BUFFER = "BUFx2_ASAP7_75t_L"


def port(side, bit):
    field, _, index = bit.partition("[")
    return f"{side}_{field}[{index}" if index else f"{side}_{field}"


def pin_height(position):
    """Tile-relative centre of a pass-through pin in DEF units, on the M4 track grid."""
    return 1012 + 144 * position


def tile_lef():
    lines = ["VERSION 5.8 ;", "MACRO dpd_tile", "  CLASS BLOCK ;", "  ORIGIN 0 0 ;",
             f"  SIZE {TILE_WIDTH / 1000} BY {TILE_HEIGHT / 1000} ;"]

    def pin(name, direction, layer, rect):
        lines.extend([f"  PIN {name}", f"    DIRECTION {direction} ;", "    PORT", f"      LAYER {layer} ;",
                      "        RECT " + " ".join(f"{value / 1000:.3f}" for value in rect) + " ;",
                      "    END", f"  END {name}"])

    for position, bit in enumerate(BITS):
        y = pin_height(position)
        pin(port("west_pt", bit), "INPUT", "M4", (0, y - 12, 400, y + 12))
        pin(port("east_pt", bit), "OUTPUT", "M4", (TILE_WIDTH - 400, y - 12, TILE_WIDTH, y + 12))
    pin("clk", "INPUT", "M5", (9988, TILE_HEIGHT - 400, 10012, TILE_HEIGHT))
    pin("scan_in", "INPUT", "M4", (0, 8012, 400, 8036))
    pin("scan_out", "OUTPUT", "M4", (TILE_WIDTH - 400, 8012, TILE_WIDTH, 8036))
    lines += ["END dpd_tile", "END LIBRARY"]
    return "\n".join(lines) + "\n"


def def_text(design, die, components, pins, nets):
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {design} ;",
             "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {die[0]} {die[1]} ) ;",
             f"COMPONENTS {len(components)} ;"]
    lines += [f"    - {name} {master} + PLACED ( {x} {y} ) N ;" for name, master, x, y in components]
    lines += ["END COMPONENTS", f"PINS {len(pins)} ;"]
    for name, direction, x, y, layer in pins:
        shape = "( -200 -12 ) ( 200 12 )" if layer == "M4" else "( -12 -200 ) ( 12 200 )"
        lines += [f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL", "      + PORT",
                  f"        + LAYER {layer} {shape}", f"        + PLACED ( {x} {y} ) N ;"]
    lines += ["END PINS", f"NETS {len(nets)} ;"]
    for name, connections in nets.items():
        lines.append(f"    - {name} " + " ".join(f"( {instance} {pin} )" for instance, pin in connections) + " ;")
    lines += ["END NETS", "END DESIGN"]
    return "\n".join(lines) + "\n"


def top_def(swap_ports=False, swap_wires=False, invert=False, extra_flop=False):
    """Each bit enters through a scan flop and an inverter, runs straight from tile 0 to 1, through a buffer
    from 1 to 2, and leaves through a flop and an inverter. The west flops form a scan chain into u_tile_0."""
    width = 80000
    die = (width, TILE_HEIGHT + 4000)
    tile_x = [10000 + 22000 * index for index in range(TILES)]
    components = [(f"u_tile_{index}", "dpd_tile", x, TILE_Y) for index, x in enumerate(tile_x)]
    pins = [("clk", "INPUT", 40000, die[1] - 200, "M5"), ("scan_en", "INPUT", 41000, die[1] - 200, "M5"),
            ("scan_in", "INPUT", 42000, die[1] - 200, "M5")]
    nets = {"clk": [("PIN", "clk")] + [(f"u_tile_{index}", "clk") for index in range(TILES)],
            "scan_en": [("PIN", "scan_en")], "scan_in": [("PIN", "scan_in")]}
    chain = ("PIN", "scan_in")
    heights = [TILE_Y + pin_height(position) for position in range(len(BITS))]
    if swap_ports:
        heights[1], heights[2] = heights[2], heights[1]
    for position, bit in enumerate(BITS):
        west, east = f"west_{position}", f"east_{position}"
        components += [(f"{west}_flop", FLOP, 2000, 3000), (f"{west}_inverter", INVERTER, 4000, 3000),
                       (f"hop_{position}", BUFFER, 53000, 3000),
                       (f"{east}_flop", FLOP, 76000, 3000), (f"{east}_inverter", INVERTER, 78000, 3000)]
        pins += [(port("pt_in", bit), "INPUT", 200, heights[position], "M4"),
                 (port("pt_out", bit), "OUTPUT", width - 200, TILE_Y + pin_height(position), "M4")]
        nets[port("pt_in", bit)] = [("PIN", port("pt_in", bit)), (f"{west}_flop", "D")]
        nets[f"{west}_q"] = [(f"{west}_flop", "QN"), (f"{west}_inverter", "A")]
        nets[chain[1] if chain[0] == "PIN" else f"{chain[0]}_q"].append((f"{west}_flop", "SI"))
        chain = (west, "QN")
        nets[f"{west}_out"] = [(f"{west}_inverter", "Y"), ("u_tile_0", port("west_pt", bit))]
        neighbour = BITS[3 - position] if swap_wires and position in (1, 2) else bit
        nets[f"gap_0_{position}"] = [("u_tile_0", port("east_pt", bit)), ("u_tile_1", port("west_pt", neighbour))]
        nets[f"gap_1_{position}"] = [("u_tile_1", port("east_pt", bit)), (f"hop_{position}", "A")]
        nets[f"hop_{position}"] = [(f"hop_{position}", "Y"), ("u_tile_2", port("west_pt", bit))]
        nets[f"{east}_in"] = [("u_tile_2", port("east_pt", bit)), (f"{east}_flop", "D")]
        nets[f"{east}_q"] = [(f"{east}_flop", "QN"), (f"{east}_inverter", "A")]
        nets[port("pt_out", bit)] = [(f"{east}_inverter", "Y"), ("PIN", port("pt_out", bit))]
        nets["scan_in"].append((f"{east}_flop", "SI"))
        for flop in (f"{west}_flop", f"{east}_flop"):
            nets["clk"].append((flop, "CLK"))
            nets["scan_en"].append((flop, "SE"))
    nets[f"{chain[0]}_q"].append(("u_tile_0", "scan_in"))
    if invert:
        nets["east_2_q"] = [("east_2_flop", "QN"), ("PIN", "pt_out_data[1]")]
        del nets["pt_out_data[1]"]
    if extra_flop:
        components.append(("retime", FLOP, 60000, 3000))
        nets["hop_1"] = [("hop_1", "Y"), ("retime", "D")]
        nets["retime_q"] = [("retime", "QN"), ("retime_inverter", "A")]
        nets["retime_out"] = [("retime_inverter", "Y"), ("u_tile_2", "west_pt_data[0]")]
        components.append(("retime_inverter", INVERTER, 61000, 3000))
        nets["clk"].append(("retime", "CLK"))
        nets["scan_en"].append(("retime", "SE"))
        nets["scan_in"].append(("retime", "SI"))
    return def_text("dpd_top", die, components, pins, nets)


def tile_def(swap=False):
    """One flop per bit, its output inverted to the east pin; the last flop also ends the scan chain."""
    components = []
    pins = [("clk", "INPUT", 10000, TILE_HEIGHT - 200, "M5"), ("scan_in", "INPUT", 200, 8024, "M4"),
            ("scan_out", "OUTPUT", TILE_WIDTH - 200, 8024, "M4")]
    nets = {"clk": [("PIN", "clk")], "scan_in": [("PIN", "scan_in")]}
    for position, bit in enumerate(BITS):
        flop, inverter = f"pass_{position}", f"pass_{position}_inverter"
        components += [(flop, FLOP, 10000, 1000), (inverter, INVERTER, 12000, 1000)]
        pins += [(port("west_pt", bit), "INPUT", 200, pin_height(position), "M4"),
                 (port("east_pt", bit), "OUTPUT", TILE_WIDTH - 200, pin_height(position), "M4")]
        nets[port("west_pt", bit)] = [("PIN", port("west_pt", bit)), (flop, "D")]
        nets[f"{flop}_q"] = [(flop, "QN"), (inverter, "A")]
        leaving = BITS[3 - position] if swap and position in (1, 2) else bit
        nets[port("east_pt", bit)] = [(inverter, "Y"), ("PIN", port("east_pt", leaving))]
        nets["clk"].append((flop, "CLK"))
        nets["scan_in" if position == 0 else f"pass_{position - 1}_q"].append((flop, "SI"))
    nets[f"pass_{len(BITS) - 1}_q"].append(("PIN", "scan_out"))
    nets["scan_en"] = [(f"pass_{position}", "SE") for position in range(len(BITS))]
    return def_text("dpd_tile", (TILE_WIDTH, TILE_HEIGHT), components, pins, nets)


def run(folder, top, tile=None, *extra):
    (folder / "dpd_tile.lef").write_text(tile_lef())
    (folder / "dpd_top.def").write_text(top)
    command = [sys.executable, str(SCRIPT), "--def", str(folder / "dpd_top.def"), "--lef",
               str(folder / "dpd_tile.lef"), "--tiles", str(TILES), "--width", "2", "--out",
               str(folder / "pins.csv"), *extra]
    for path in LIBERTY:
        command += ["--liberty", str(path)]
    if tile is not None:
        (folder / "dpd_tile.def").write_text(tile)
        command += ["--tile-def", str(folder / "dpd_tile.def")]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def test_good_top_passes_and_writes_the_table(tmp_path):
    code, output = run(tmp_path, top_def())
    assert code == 0, output
    assert "PASS pass-through pins: 3 bits" in output and "2 register stages of the top" in output
    with open(tmp_path / "pins.csv") as file:
        rows = list(csv.DictReader(file))
    assert [row["bit"] for row in rows] == BITS
    assert rows[1]["west_port"] == "pt_in_data[0]" and rows[1]["east_port"] == "pt_out_data[0]"
    assert rows[1]["west_edge"] == "west" and rows[1]["east_edge"] == "east" and rows[1]["west_layer"] == "M4"
    assert rows[1]["west_y_um"] == rows[1]["u_tile_2_east_y_um"] == "3.156"
    assert rows[2]["u_tile_1_west_x_um"] == "32.200" and rows[2]["tile_east_pin"] == "east_pt_data[1]"


def test_good_tile_passes(tmp_path):
    code, output = run(tmp_path, top_def(), tile_def())
    assert code == 0 and "1 in each tile" in output, output


def test_two_bits_swapped_at_the_west_edge_fail(tmp_path):
    code, output = run(tmp_path, top_def(swap_ports=True))
    assert code == 1 and "FAIL pass-through pins" in output
    assert "pt_in ports: not in order" in output and "data[0]: at 2 heights" in output
    assert not (tmp_path / "pins.csv").exists()


def test_two_bits_swapped_between_tiles_fail(tmp_path):
    code, output = run(tmp_path, top_def(swap_wires=True))
    assert code == 1
    assert "data[0]: u_tile_0/east_pt_data[0] reaches u_tile_1/west_pt_data[1]" in output
    assert "data[1]: u_tile_0/east_pt_data[1] reaches u_tile_1/west_pt_data[0]" in output


def test_two_bits_swapped_in_the_tile_fail(tmp_path):
    code, output = run(tmp_path, top_def(), tile_def(swap=True))
    assert code == 1 and "data[0] in dpd_tile: west_pt_data[0] reaches east_pt_data[1]" in output


def test_inverted_bit_fails(tmp_path):
    code, output = run(tmp_path, top_def(invert=True))
    assert code == 1 and "u_tile_2/east_pt_data[1] reaches pt_out_data[1] (inverted)" in output


def test_extra_register_stage_fails(tmp_path):
    code, output = run(tmp_path, top_def(extra_flop=True))
    assert code == 1 and "u_tile_2/west_pt_data[0] (1 register stages, expected 0)" in output


def test_wider_bus_than_the_layout_fails(tmp_path):
    code, output = run(tmp_path, top_def(), None, "--width", "3")
    assert code == 1 and "no port pt_in_data[2]" in output


def test_missing_liberty_fails(tmp_path):
    (tmp_path / "dpd_tile.lef").write_text(tile_lef())
    (tmp_path / "dpd_top.def").write_text(top_def())
    result = subprocess.run([sys.executable, str(SCRIPT), "--def", str(tmp_path / "dpd_top.def"), "--lef",
                             str(tmp_path / "dpd_tile.lef"), "--tiles", str(TILES), "--width", "2"],
                            capture_output=True, text=True)
    assert result.returncode == 1 and "no Liberty for SDFHx1_ASAP7_75t_L" in result.stdout


@pytest.mark.parametrize("missing", ["def", "lef"])
def test_missing_file_fails(tmp_path, missing):
    (tmp_path / "dpd_tile.lef").write_text(tile_lef())
    (tmp_path / "dpd_top.def").write_text(top_def())
    (tmp_path / f"dpd_{'top' if missing == 'def' else 'tile'}.{missing}").unlink()
    result = subprocess.run([sys.executable, str(SCRIPT), "--def", str(tmp_path / "dpd_top.def"), "--lef",
                             str(tmp_path / "dpd_tile.lef")], capture_output=True, text=True)
    assert result.returncode == 1 and result.stdout.startswith("FAIL pass-through pins")
