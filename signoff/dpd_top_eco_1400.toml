# The ECO's top at the 1.40 GHz grade as well: the same checks with the mode func_1400 (714 ps) beside func
include = "signoff/dpd_top_eco.toml"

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
