# The top's boundary and port groups with the tiles and memories by their timing views, one corner a session, for
# comparison with the flat check
set kit $::env(KIT)
set corner $::env(CORNER)
foreach lef [list $kit/lef/asap7_tech_1x_201209.lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef {*}$::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(TOP_NETLIST)
link_design dpd_top
read_spef $::env(TOP_SPEF)

# The top's constraints as its own runs read them, in the functional mode behind the built tree
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
write_sdc $::env(OUT)/$corner.sdc

set report [open $::env(OUT)/$corner.tsv w]
proc judge {check group args} {
  global report corner
  set ends [find_timing_paths -path_delay $check -group_path_count 100000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint {*}$args]
  if {[llength $ends] == 0} {
    puts $report "$check\t$group\tnone"
    return
  }
  set slacks [lsort -real [lmap end $ends { get_property $end slack }]]
  puts $report "$check\t$group\t[lindex $slacks 0]\t[llength $ends]"
  flush $report
  report_checks -path_delay $check -group_path_count 1 -sort_by_slack {*}$args -format full_clock_expanded \
    -fields {fanout capacitance slew input_pin} -digits 1 >> $::env(OUT)/$corner.paths
}

set tiles [lsort -dictionary [lmap cell [get_cells -filter "ref_name == dpd_tile" *] { get_full_name $cell }]]
foreach check $::env(CHECKS) {
  foreach west [lrange $tiles 0 end-1] east [lrange $tiles 1 end] {
    judge $check "neighbour $west $east" -through [get_pins "$west/east_* $west/scan_out*"] -to [get_pins $east/*]
  }
  set first [lindex $tiles 0]
  set last [lindex $tiles end]
  judge $check "top to $first west" -to [get_pins "$first/west_* $first/scan_in*"]
  foreach tile $tiles {
    judge $check "top to $tile controls" -to [get_pins "$tile/pipe_en $tile/rst_n $tile/scan_en"]
  }
  judge $check "$last east to top" -from [get_pins "$last/east_* $last/scan_out*"]

  set buses {}
  foreach port [all_inputs -no_clocks] {
    dict lappend buses "input [regsub {\[\d+\]$} [get_full_name $port] {}]" $port
  }
  foreach port [all_outputs] {
    dict lappend buses "output [regsub {\[\d+\]$} [get_full_name $port] {}]" $port
  }
  dict for {bus ports} $buses {
    if {[string match input* $bus]} {
      judge $check $bus -from $ports
    } else {
      judge $check $bus -to $ports
    }
  }
  judge $check "whole top"
}
close $report
