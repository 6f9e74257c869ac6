# Views of the routed tile for the top: the abstract, or the timing model of one corner on the extracted wires
source $::env(FLOW_DIR)/common.tcl
set view $::env(VIEW)

# Each corner in a session of its own, so that no other corner's delays reach the model
if {$view eq "lef"} {
  load_design
  write_abstract_lef -bloat_occupied_layers $results/$design.lef
} else {
  load_design $view built
  read_spef $::env(SPEF)
  write_timing_model -library_name ${design}_$view $results/$design.$view.lib
}
