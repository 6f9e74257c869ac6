# Views of a routed level: the abstract, the timing model of one corner on the extracted wires, or the constraints
# of one functional mode as they apply to the final layout
source $::env(FLOW_DIR)/common.tcl
set view $::env(VIEW)

# Each corner in a session of its own, so that no other corner's delays reach the model
if {$view eq "lef"} {
  load_design
  write_abstract_lef -bloat_occupied_layers $results/$design.lef
} elseif {[string match sdc_* $view]} {
  set mode [string range $view 4 end]
  set ::env(SIGNOFF_MODE) $mode
  unset ::env(VIEW)
  load_design ss built
  read_spef $::env(SPEF)
  write_sdc $results/$design.$mode.sdc
} else {
  load_design $view built
  read_spef $::env(SPEF)
  write_timing_model -library_name ${design}_$view $results/$design.$view.lib
}
