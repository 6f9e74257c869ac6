# Correlation tile, tested on its own
include = "signoff/dpd_tile.limits.toml"
design = "designs/dpd_tile.json"

# -D build=DIR judges a layout built elsewhere.
[vars]
build = "build/flow"

[files]
synth = "$build/dpd_tile/synth/dpd_tile.v"
def = "$build/dpd_tile/dpd_tile.final.def"
gds = "$build/dpd_tile/dpd_tile.gds"

# Workload power at TT over the whole run, from 14.58 mW in release 1.1
[[goal]]
figure = "power_mw"
max = 12.5

[[mode]]
name = "func"
sdc = ["constraints/dpd_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpd_tile.sdc"]

# Port budgets, derived in the SDC from each mode's period: a neighbour path of the period less 25 ps, 150 ps of it
# inside each tile, and 300 ps inside for the pass-through and scan inputs, which cross the tile
[[timing.port]]
name = ["west_left_col*", "west_left_flags*", "west_right_col*", "west_right_flags*", "west_best*", "pipe_en", "rst_n"]
modes = ["func", "shift"]
input_ns = [0.02, 0.566]

[[timing.port]]
name = ["west_pt_*", "scan_in*"]
modes = ["func", "shift"]
input_ns = [0.02, 0.416]

[[timing.port]]
name = ["east_*", "scan_out*"]
modes = ["func", "shift"]
output_ns = [0.0, 0.566]

# The neighbour's flop or the top's buffer, a BUFx4, drives every input, clk too, and 10 fF loads every output.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# The design bench is the tile's own, so no extra bench is needed. It drives one tile against the specification's
# arithmetic, and its workload run, tile 3 through the top's workload frame, gives power its activity.

# The units' clock reaches their registers only while enable or reset is asserted, so a register with a reset never
# takes the hold branch of its enable. Each of these registers still holds on its own, as make tile-gate-proof shows.
# The text names the line, so the taken branch of these 13 lines is left out as well (26 points).
[[coverage.exclude]]
module = "dpd_tile_*"
text = ["else if (enable)"]
reason = "hold branch of a register with reset behind the tile's clock gate, which is shut whenever the branch would be taken"

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_2048x39"
model = ["models/fakeram7_2048x39.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after the floorplan"

# The 1.40 GHz grade: the mode func_1400 at 714 ps beside func, with its clock and port entries
[[mode]]
name = "func_1400"
sdc = ["constraints/dpd_tile.sdc"]

[[timing.clock]]
name = "clk"
modes = ["func_1400"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.025]

# The inside budgets stay 150 and 300 ps, so the outside delays are the period less 25 ps less those
[[timing.port]]
name = ["west_left_col*", "west_left_flags*", "west_right_col*", "west_right_flags*", "west_best*", "pipe_en", "rst_n"]
modes = ["func_1400"]
input_ns = [0.02, 0.539]

[[timing.port]]
name = ["west_pt_*", "scan_in*"]
modes = ["func_1400"]
input_ns = [0.02, 0.389]

[[timing.port]]
name = ["east_*", "scan_out*"]
modes = ["func_1400"]
output_ns = [0.0, 0.539]
