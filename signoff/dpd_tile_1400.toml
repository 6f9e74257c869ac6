# Correlation tile at the 1.40 GHz grade as well: the same checks with the mode func_1400 (714 ps) beside func
include = "signoff/dpd_tile.toml"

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
