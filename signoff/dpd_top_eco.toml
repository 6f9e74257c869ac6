# Top level after the ECO of release 1.1: the patched copy's function on the base's layout, changed in metal only
include = ["signoff/dpd_top.limits.toml", "$build/$eco/frozen.toml"]
design = "designs/dpd_top_eco.json"
patience = 3

# -D build=DIR judges a build made elsewhere, -D tile_run=DIR the tile's sign-off run in that folder, -D eco=NAME
# another ECO folder under the build (the moved-cell check of make frozen-fails).
[vars]
build = "build/flow"
tile_run = "build/signoff/dpd_tile"
eco = "dpd_top_eco"

[files]
synth = "$build/$eco/synth/dpd_top.v"
def = "$build/$eco/dpd_top.final.def"
gds = "$build/$eco/dpd_top.gds"

# Sign-off reads no database of the layout tool, so the base's final DEF is the start. Cells, pins, outline and
# clock tree stay, and so does the wiring of every net on every routing layer but that of the nets that the ECO
# connected and routed again, which flow/eco.tcl lists in frozen.toml beside its results (included above).
[frozen]
start = "$build/dpd_top/dpd_top.final.def"
keep = ["placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7"]
reason = "a metal-only ECO: the patch is built from spares placed with the base, and only the nets it connects are routed again"

# The ECO adds, removes and moves no cell
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Workload power as for the base top
[[goal]]
figure = "power_mw"
max = 190

[[mode]]
name = "func"
sdc = ["constraints/dpd_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpd_top.sdc"]

# The SDC's stream and pass-through budgets, in shift mode too, where the specification's entries do not reach
[[timing.port]]
name = ["s_axis_tdata*", "s_axis_tuser", "s_axis_tlast", "s_axis_tvalid"]
modes = ["func", "shift"]
input_ns = [0.0, 0.330]

[[timing.port]]
name = "s_axis_tready"
modes = ["func", "shift"]
output_ns = [0.0, 0.330]

[[timing.port]]
name = ["m_axis_tdata*", "m_axis_tuser", "m_axis_tlast", "m_axis_tvalid"]
modes = ["func", "shift"]
output_ns = [0.0, 0.370]

[[timing.port]]
name = "m_axis_tready"
modes = ["func", "shift"]
input_ns = [0.0, 0.370]

[[timing.port]]
name = "pt_in_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = "pt_out_*"
modes = ["func", "shift"]
output_ns = [0.0, 0.300]

# Reset from the chip's reset synchronizer, next to the north-west corner
[[timing.port]]
name = "rst_n"
modes = ["func", "shift"]
input_ns = [0.0, 0.100]

# Scan from the chip's test controller
[[timing.port]]
name = "scan_in*"
modes = ["func", "shift"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = "scan_out*"
modes = ["func", "shift"]
output_ns = [0.0, 0.300]

# A BUFx4 drives every input, clk too, and 10 fF loads every output.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_2048x39"
model = ["models/fakeram7_2048x39.v"]

[[macro]]
name = "dpd_tile"
lef = "$build/dpd_tile/dpd_tile.lef"
gds = "$build/dpd_tile/dpd_tile.gds"
lib = { slow = "$build/dpd_tile/dpd_tile.ss.lib", typical = "$build/dpd_tile/dpd_tile.tt.lib", fast = "$build/dpd_tile/dpd_tile.ff.lib" }
report = "$tile_run/report.json"

# A pixel beat carries 20 bits a lane and a configuration beat ends at bit 44, so with three lanes nothing reads
# the top four bits; the interface ignores them.
[[allow]]
what = "unread_input"
names = ["s_axis_tdata[60]", "s_axis_tdata[61]", "s_axis_tdata[62]", "s_axis_tdata[63]"]
reason = "the interface ignores bits 63:20P of an input beat"

# The top's chains run from scan_in through the top's own flops into u_tile_0, so its scan inputs have other
# drivers than in the RTL. With scan_en at 0 the tiles' scan flops ignore them.
[[inserted]]
hold = { scan_en = 0, "u_tile_0/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after the floorplan, and the chains enter the tiles through the top's flops"

# The 1.40 GHz grade: the mode func_1400 at 714 ps beside func, with its clock and port entries
[[mode]]
name = "func_1400"
sdc = ["constraints/dpd_top.sdc"]

[[timing.clock]]
name = "clk"
modes = ["func_1400"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.025]

# The external budgets are absolute, the same in both functional modes
[[timing.port]]
name = ["s_axis_tdata*", "s_axis_tuser", "s_axis_tlast", "s_axis_tvalid"]
modes = ["func_1400"]
input_ns = [0.0, 0.330]

[[timing.port]]
name = "s_axis_tready"
modes = ["func_1400"]
output_ns = [0.0, 0.330]

[[timing.port]]
name = ["m_axis_tdata*", "m_axis_tuser", "m_axis_tlast", "m_axis_tvalid"]
modes = ["func_1400"]
output_ns = [0.0, 0.370]

[[timing.port]]
name = "m_axis_tready"
modes = ["func_1400"]
input_ns = [0.0, 0.370]

[[timing.port]]
name = "pt_in_*"
modes = ["func_1400"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = "pt_out_*"
modes = ["func_1400"]
output_ns = [0.0, 0.300]

[[timing.port]]
name = "rst_n"
modes = ["func_1400"]
input_ns = [0.0, 0.100]

[[timing.port]]
name = "scan_in*"
modes = ["func_1400"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = "scan_out*"
modes = ["func_1400"]
output_ns = [0.0, 0.300]
