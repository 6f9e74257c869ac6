# dpd_top constraints (ps, fF)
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

# Drivers and loads: a BUFx4 stands for the flop or buffer of the neighbouring block, and for the clock's last
# buffer outside, and 10 fF for a few um of wire and its input pins. The session that writes the timing views leaves
# the clock undriven, because the model would count that driver into every arc.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
if {![info exists ::env(VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
}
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

# Reset from the last flop of the chip's reset synchronizer, which stands at the block's north-west corner: its
# clock to output (about 55 ps at SS), a BUFx4 and 20 um of wire take 100 ps at most. rst_n gates s_axis_tready,
# whose pin is a few um away, and crosses the die to the register of m_axis_tvalid's reset.
set_input_delay {*}$outside -max 100 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan from the chip's test controller, at the north edge
set_input_delay {*}$outside -max 300 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 300 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
# scan_en moves only between shift and capture, several cycles apart. In the flow's own mode it gets two cycles,
# as the tiles' views expect: the first for the top's tree, the second for the trees inside the tiles. The hold
# check stays on the launching edge.
# The test program must change scan_en at least two cycles before the next clock edge, as the integration notes
# state; the scan shift simulation drives it so and asserts that. Sign-off's modes hold scan_en by case analysis.
if {$mode eq "flow"} {
  set_input_delay {*}$outside -max 0 [get_ports scan_en]
  set_input_delay {*}$outside -min 0 [get_ports scan_en]
  set_multicycle_path 2 -setup -from [get_ports scan_en]
  set_multicycle_path 1 -hold -from [get_ports scan_en]
}

# The ECO stage's metal-only patch cannot size or swap the base's cells, and on run 12's layouts it took 41 ps from
# the input stream's path into cfg_iters[0] (54.4 ps at the base and 13.2 ps after the ECO, both read by the flow's
# timer at 741 ps). Behind the clock tree, the base's own flow therefore closes the paths into the configuration
# registers with CONFIG_MARGIN more setup uncertainty, which the build sets; the ECO stage and sign-off time them with
# the clock's own. Synthesis and placement don't get it, because with it there the grid's cells moved under the
# tiles' row and global routing overflowed across the last tile.
if {$mode eq "flow" && [info exists ::clock_tree_built] && $::clock_tree_built &&
    [info exists ::env(CONFIG_MARGIN)] && $::env(CONFIG_MARGIN) > 0} {
  set config_clocks [get_pins -of_objects [get_cells {u_stream_in.cfg_* u_stream_in.pending_*}] -filter "name == CLK"]
  set_clock_uncertainty -setup [expr {$setup_uncertainty + $::env(CONFIG_MARGIN)}] $config_clocks
}

# Shift paths are timed at the functional period in every mode, the flow's too: the scan flops' Liberty checks SI
# whatever the enable, so sign-off's functional modes time them at their period, and a long hop of a chain needs buffers.

# OCV: 5% on cells and nets; the SRAM macros have only a typical view and get 10%.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set memories [get_lib_cells {*/fakeram_256x128 */fakeram7_2048x39}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories
