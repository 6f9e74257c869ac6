# Final layout: extraction, timing on the extracted wires, last repair where it misses, hand-off files
source $::env(FLOW_DIR)/common.tcl
load_design {ss ff} built

# Port buffers put back where the build asks for it (PORT_BUFFERS). Setup repair can fold an input's buffer into
# the logic behind it, as at m_axis_tready at 714 ps, and every port that switches must meet a buffer. Each such
# input gets a BUFx4 beside its pin, and only its nets are routed again.
if {[info exists ::env(PORT_BUFFERS)] && $::env(PORT_BUFFERS)} {
  set block [ord::get_db_block]
  set unbuffered {}
  foreach port [all_inputs -no_clocks] {
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == input"]
    if {[llength $loads] == 0} continue
    set cells [lsort -unique [lmap pin $loads {get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]}]]
    if {[llength $loads] > 1 || ![string match {BUF*} [lindex $cells 0]] && ![string match {HB*} [lindex $cells 0]]} {
      lappend unbuffered $port
    }
  }
  foreach port [all_outputs] {
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == output"]
    set cells [lmap pin $drivers {get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]}]
    if {[llength $drivers] != 1 || !([string match {BUF*} $cells] || [string match {HB*} $cells])} {
      error "final: output [get_name $port] meets no single buffer, which this step does not mend"
    }
  }
  puts "final: [llength $unbuffered] inputs meet logic with no buffer: [lmap port $unbuffered {get_name $port}]"
  if {[llength $unbuffered] > 0} {
    remove_fillers
    set touched {}
    foreach port $unbuffered {
      set net [get_nets -of_objects $port]
      set box [[lindex [[$block findBTerm [get_name $port]] getBPins] 0] getBBox]
      set dbu [$block getDefUnits]
      set x [expr {double([$box xCenter]) / $dbu}]
      set y [expr {double([$box yCenter]) / $dbu}]
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $net -location [list $x $y] -buffer_name port_buffer \
        -net_name port_buffer_net
      set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"]]
      if {[llength $buffer] != 1} {
        error "final: [get_name $port] still meets [llength $buffer] cells after the buffer went in"
      }
      foreach pin [get_pins -of_objects $buffer] {
        set pin_net [get_nets -quiet -of_objects $pin]
        if {$pin_net ne ""} {
          lappend touched [get_name $pin_net]
        }
      }
    }
    detailed_placement
    check_placement
    global_route -start_incremental
    foreach name [lsort -unique $touched] {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    global_route -end_incremental
    detailed_route -output_drc $results/$design.port_buffers_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) \
      -verbose 1
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement
  }
}

set spef $results/$design.final.spef
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $spef
read_spef $spef

# Repair on the extracted wires only where setup or hold still fails; each round routes and extracts again.
if {[sta::worst_slack -max] < 0 || [sta::worst_slack -min] < 0} {
  with_repair_buffers {
    repair_routed_timing -setup_margin 0 -hold_margin 0 -extract_args [list -ext_model_file $kit/rcx_patterns.rules] \
      -route_args [list -droute_end_iter $::env(ROUTE_ITERATIONS)]
  }
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}

# The router's own check, wiring and placement
detailed_route -check_only -output_drc $results/$design.final_drc.rpt
check_wiring
check_placement
set antennas [check_antennas -report_file $results/$design.final_antenna.rpt]
puts "final: $antennas antenna violations"

write_db $results/$design.final.odb
write_def $results/$design.final.def
write_verilog -remove_cells $::env(FILL_CELLS) $results/$design.final.v
write_sdc $results/$design.final.sdc
report_stage final
