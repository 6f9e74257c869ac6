# dpd_tile constraints (ps, fF)
source /opt/signoff/sdc.tcl

# Modes: func (scan_en 0), shift (scan_en 1), and the layout flow's own, which leaves scan_en free so that shift
# paths get hold repair at the functional period.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}

# clk: 741 ps is the specification's clock and 714 ps the 1.40 GHz grade. The flow's own mode builds for the
# target period of the build (FLOW_PERIOD, 741 ps by default).
switch -- $mode {
  shift { set period 10000 }
  func_1400 { set period 714 }
  flow {
    set period 741
    if {[info exists ::env(FLOW_PERIOD)]} {
      set period $::env(FLOW_PERIOD)
    }
  }
  func { set period 741 }
  default { error "unknown mode $mode" }
}
set setup_uncertainty 25
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan enable held by mode
if {$mode in {func func_1400}} {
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
# of the next, and has the period less the 25 ps of uncertainty (716 ps at 741, 689 ps at 714). Each tile keeps
# 150 ps of it inside (clock to output of about 60 ps at SS, a buffer and some 10 um of wire), so the delay outside a
# port is the rest (566 ps at 741, 539 ps at 714). Both halves together take 300 ps, and what is left covers the gap
# and the skew between tiles at the top.
# The pass-through input crosses the whole tile (about 51 um) to its flop at the east edge, so it keeps 300 ps
# inside (416 ps outside at 741, 389 ps at 714). Its output leaves from that flop like any other east output.
# pipe_en and rst_n go into the flops at the north edge like the west inputs. scan_in may reach a chain's first
# flop anywhere in the tile and gets the pass-through budget.
# Early delays: the neighbour's clock to output is at least 33 ps at FF, so 20 ps is a safe least arrival.
set outside [at_mean_arrival clk]
set path_budget [expr {$period - $setup_uncertainty}]
set near_outside [expr {$path_budget - 150}]
set far_outside [expr {$path_budget - 300}]
set near_in [get_ports {west_left_col* west_left_flags* west_right_col* west_right_flags* west_best* pipe_en rst_n}]
set far_in [get_ports {west_pt_* scan_in*}]
set_input_delay {*}$outside -max $near_outside $near_in
set_input_delay {*}$outside -min 20 $near_in
set_input_delay {*}$outside -max $far_outside $far_in
set_input_delay {*}$outside -min 20 $far_in
# scan_en moves only between shift and capture, several cycles apart. In the flow's own mode it gets two cycles,
# the first for the top's tree to reach the tile and the second for the tile's tree to reach the scan flops and
# clock gates; the hold check stays on the launching edge.
# The test program must change scan_en at least two cycles before the next clock edge, as the integration notes
# state; the scan shift simulation drives it so and asserts that. Sign-off's modes hold scan_en by case analysis.
if {$mode eq "flow"} {
  set_input_delay {*}$outside -max $period [get_ports scan_en]
  set_input_delay {*}$outside -min 20 [get_ports scan_en]
  set_multicycle_path 2 -setup -from [get_ports scan_en]
  set_multicycle_path 1 -hold -from [get_ports scan_en]
}
set_output_delay {*}$outside -max $near_outside [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# Shift paths are timed at the functional period in every mode, the flow's too: the scan flops' Liberty checks SI
# whatever the enable, so sign-off's functional modes time them at their period, and a long hop of a chain needs buffers.

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
