# Setup endpoints of a layout up to SLACK_MAX in one mode at SS, one line each, for scripts/period_budget.py. A final layout
# is read with its SPEF and propagated clocks, a placed one with placement estimates and ideal clocks.
source $::env(FLOW_DIR)/common.tcl
set ::env(SIGNOFF_MODE) $::env(MODE)
set tree [expr {[info exists ::env(SPEF)] ? "built" : "ideal"}]
load_design {ss} $tree
if {$tree eq "built"} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

proc kind {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set cell [get_name [get_lib_cells -of_objects [$pin instance]]]
  if {[string match fakeram* $cell]} {
    return memory
  } elseif {$cell eq "dpd_tile"} {
    return tile
  } elseif {[string match ICG* $cell]} {
    return gate
  }
  return register
}

set out [open $::env(OUT) w]
puts $out "slack_ps\tstart_kind\tstart\tend_kind\tend"
set count 0
foreach end [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1 \
  -unique_paths_to_endpoint -slack_max $::env(SLACK_MAX)] {
  set start [get_property $end startpoint]
  set pin [get_property $end endpoint]
  puts $out [format "%.1f\t%s\t%s\t%s\t%s" [get_property $end slack] [kind $start] \
    [get_full_name $start] [kind $pin] [get_full_name $pin]]
  incr count
}
close $out
puts "period budget: $count endpoints at or below $::env(SLACK_MAX) ps, worst [format %.1f [sta::worst_slack -max]] ps"

# Input stream paths into the watched registers, for the cost of the ECO's patch
set stream [get_ports {s_axis_tdata* s_axis_tuser s_axis_tlast s_axis_tvalid}]
foreach name [expr {[info exists ::env(WATCH)] ? $::env(WATCH) : {}}] {
  set pins {}
  foreach cell [get_cells -quiet "[string map {[ ? ] ?} $name]*"] {
    if {[string first "$name\$" [get_full_name $cell]] == 0} {
      lappend pins [get_pins -of_objects $cell -filter "name == D"]
    }
  }
  set end [expr {[llength $pins] == 1 ? [lindex [find_timing_paths -path_delay max -from $stream -to $pins] 0] : ""}]
  if {$end eq ""} {
    error "period budget: no single register $name with an input stream path"
  }
  puts [format "period budget: input stream into %s: %.1f ps" $name [get_property $end slack]]
}
