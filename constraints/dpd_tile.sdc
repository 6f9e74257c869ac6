# dpd_tile constraints (ps, fF)
source /opt/signoff/sdc.tcl

# Modes: func (scan_en 0), shift (scan_en 1), and the layout flow's own, which leaves scan_en free so that shift
# paths get hold repair at the functional period.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}

# clk
if {$mode eq "shift"} {
  set period 10000
} else {
  set period 741
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan enable held by mode
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}

# Drivers and loads: the neighbouring tile or the top drives every port through a flop or a medium buffer, so a
# BUFx4 stands for it, and 10 fF is a few um of wire and the pins behind it. The session that writes the tile's
# timing views leaves the clock undriven, because the model would count that driver into every arc.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
if {![info exists ::env(VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
}
set_load 10 [all_outputs]

# Port budgets
# A neighbour path runs from a flop at the east edge of one tile, across the 2 um gap, into a flop at the west edge
# of the next, and has 741 - 25 = 716 ps. Each tile keeps 150 ps of it inside (clock to output of about 60 ps at SS,
# a buffer and some 10 um of wire), so the delay outside a port is 716 - 150 = 566 ps. Both halves together take
# 300 ps, and the remaining 416 ps cover the gap and the skew between tiles at the top.
# The pass-through input crosses the whole tile (about 51 um) to its flop at the east edge, so it keeps 300 ps and
# gets 716 - 300 = 416 ps outside. Its output leaves from that flop like any other east output.
# pipe_en and rst_n go into the flops at the north edge like the west inputs. scan_in may reach a chain's first
# flop anywhere in the tile and gets the pass-through budget.
# Early delays: the neighbour's clock to output is at least 33 ps at FF, so 20 ps is a safe least arrival.
set outside [at_mean_arrival clk]
set near_in [get_ports {west_left_col* west_left_flags* west_right_col* west_right_flags* west_best* pipe_en rst_n}]
set far_in [get_ports {west_pt_* scan_in*}]
set_input_delay {*}$outside -max 566 $near_in
set_input_delay {*}$outside -min 20 $near_in
set_input_delay {*}$outside -max 416 $far_in
set_input_delay {*}$outside -min 20 $far_in
# scan_en moves only between shift and capture, several cycles apart. In the flow's own mode it gets two cycles,
# the first for the top's tree to reach the tile and the second for the tile's tree to reach the scan flops and
# clock gates; the hold check stays on the launching edge.
# The test program must change scan_en at least two cycles before the next clock edge, as the integration notes
# state; the scan shift simulation drives it so and asserts that. Sign-off's modes hold scan_en by case analysis.
if {$mode eq "flow"} {
  set_input_delay {*}$outside -max 741 [get_ports scan_en]
  set_input_delay {*}$outside -min 20 [get_ports scan_en]
  set_multicycle_path 2 -setup -from [get_ports scan_en]
  set_multicycle_path 1 -hold -from [get_ports scan_en]
}
set_output_delay {*}$outside -max 566 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# Shift paths are timed at the functional period in every mode, the flow's too: the scan flops' Liberty checks SI
# whatever the enable, so sign-off's function mode times them at 741 ps, and a long hop of a chain needs buffers.

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
