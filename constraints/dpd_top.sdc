# dpd_top constraints (ps, fF)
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

# Drivers and loads: a BUFx4 stands for the flop or buffer of the neighbouring block, and for the clock's last
# buffer outside, and 10 fF for a few um of wire and its input pins.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

set outside [at_mean_arrival clk]

# Input stream from the adjacent front end
set_input_delay {*}$outside -max 330 [get_ports {s_axis_tdata* s_axis_tuser s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$outside -min 0 [get_ports {s_axis_tdata* s_axis_tuser s_axis_tlast s_axis_tvalid}]
set_output_delay {*}$outside -max 330 [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0 [get_ports s_axis_tready]

# Output stream to the memory writer across the die; its ready crosses back the same way.
set_output_delay {*}$outside -max 370 [get_ports {m_axis_tdata* m_axis_tuser m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$outside -min 0 [get_ports {m_axis_tdata* m_axis_tuser m_axis_tlast m_axis_tvalid}]
set_input_delay {*}$outside -max 370 [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0 [get_ports m_axis_tready]

# Pass-through bus to the raw denoiser
set_input_delay {*}$outside -max 300 [get_ports {pt_in_data* pt_in_valid}]
set_input_delay {*}$outside -min 0 [get_ports {pt_in_data* pt_in_valid}]
set_output_delay {*}$outside -max 300 [get_ports {pt_out_data* pt_out_valid}]
set_output_delay {*}$outside -min 0 [get_ports {pt_out_data* pt_out_valid}]

# Reset and scan from the chip's control block, at the north edge
set_input_delay {*}$outside -max 300 [get_ports {rst_n scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_in*}]
set_output_delay {*}$outside -max 300 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
# scan_en moves only between shift and capture, several cycles apart. In the flow's own mode it gets two cycles,
# as the tiles' views expect: the first for the top's tree, the second for the trees inside the tiles. The hold
# check stays on the launching edge.
if {$mode eq "flow"} {
  set_input_delay {*}$outside -max 0 [get_ports scan_en]
  set_input_delay {*}$outside -min 0 [get_ports scan_en]
  set_multicycle_path 2 -setup -from [get_ports scan_en]
  set_multicycle_path 1 -hold -from [get_ports scan_en]
}

# Shift paths: in the flow's own mode, scan data runs at the functional clock so that it gets hold repair, but
# shifting runs at 10 ns, so its setup checks get 13 cycles (9.6 ns) and its hold checks stay on the same edge.
if {$mode eq "flow"} {
  set shift_ends [concat [get_pins -quiet */SI] [get_ports scan_out*] [get_pins -quiet u_tile_*/scan_in*]]
  set_multicycle_path 13 -setup -to $shift_ends
  set_multicycle_path 12 -hold -to $shift_ends
}

# OCV: 5% on cells and nets; the SRAM macros have only a typical view and get 10%.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set memories [get_lib_cells {*/fakeram_256x128 */fakeram7_2048x39}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories
