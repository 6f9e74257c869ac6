# Top level: line feeder, disparity fit, bilateral grid and solver, with eight dpd_tile instances.
kind = "block"
kit = "asap7"
cells = 64000                  # ceiling: twice the estimate of 32,000 cells of the top's own logic

[limits]
ir_drop_pct = 2.0              # the top's share of the 3% supply budget

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x128 = 4.0
fakeram7_2048x39 = 3.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.741
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Input stream from the adjacent front end
[[timing.port]]
name = "s_axis_t*"
modes = ["func"]
input_ns = [0.0, 0.330]

# Output stream to the memory writer across the die
[[timing.port]]
name = "m_axis_t*"
modes = ["func"]
output_ns = [0.0, 0.370]

# Pass-through bus to the raw denoiser
[[timing.port]]
name = "pt_*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[goal]]
figure = "bench_sustained_rate_pct"
min = 100.0

[[goal]]
figure = "bench_solver_iteration_cycles"
max = 12500

[[goal]]
figure = "bench_passthrough_latency_cycles"
max = 11

[[goal]]
figure = "bench_passthrough_latency_spread_cycles"
max = 0

# Outline at the specification's starting utilization of 62%: eight tiles, fourteen memories and the
# top's own cells of the frozen RTL, about 108,500 um2 in all
[[goal]]
figure = "die_area_um2"
max = 175000
