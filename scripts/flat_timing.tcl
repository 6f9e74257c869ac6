# Flat timing of the top with each tile copy from the tile's own netlist and parasitics, one corner a session
set started [clock seconds]
proc elapsed {} { expr {[clock seconds] - $::started} }

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $::env(TOP)
puts "flat timing: linked after [elapsed] s"

# Parasitics: the top's own, then the tile's for each copy under its instance path
set tiles $::env(TILES)
if {$::env(TOP_SPEF) ne ""} {
  read_spef $::env(TOP_SPEF)
  foreach tile $tiles {
    read_spef -path $tile $::env(TILE_SPEF)
  }
  puts "flat timing: parasitics read after [elapsed] s"

  # Drivers left without parasitics: only those whose net has loads matter, since unused outputs get no wire.
  # Partly annotated drivers are listed with their loads in a section of their own.
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  set loaded {}
  set open 0
  set partial {}
  set section none
  suppress_msg 101
  foreach line [split $text "\n"] {
    if {[string match "Found * partially unannotated drivers*" $line]} {
      set section partial
    } elseif {[string match "Found * unannotated drivers*" $line]} {
      set section whole
    } elseif {[regexp {^ (\S.*)$} $line -> name]} {
      if {$section eq "partial"} {
        lappend partial $name
        continue
      }
      set net [get_nets -quiet -of_objects [get_pins $name]]
      if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
        lappend loaded $name
      } else {
        incr open
      }
    }
  }
  unsuppress_msg 101
  set out [open $::env(REPORT).annotation w]
  puts $out "unannotated drivers with loads [llength $loaded], without loads $open, partly annotated [llength $partial]"
  foreach name [lrange [concat $loaded $partial] 0 19] {
    puts $out "  $name"
  }
  close $out
}

# Constraints in one functional mode, against the built clock trees where they exist
set ::env(SIGNOFF_MODE) $::env(MODE)
set ::clock_tree_built [expr {$::env(CLOCKS) eq "propagated"}]
read_sdc $::env(SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
puts "flat timing: constraints read after [elapsed] s"

write_sdc $::env(REPORT).sdc

set report [open $::env(REPORT) w]
set paths_file $::env(PATHS)
file delete $paths_file

# Paths as plain records {slack startpoint endpoint endpoint-pin}, one per endpoint. The path objects themselves
# are freed by the next search, so nothing keeps them.
proc find_ends {check args} {
  set ends {}
  foreach end [find_timing_paths -path_delay $check -group_path_count 100000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint {*}$args] {
    set pin [get_property $end endpoint]
    lappend ends [list [get_property $end slack] [get_full_name [get_property $end startpoint]] [get_full_name $pin] \
      $pin]
  }
  return $ends
}

# One line per group: check, group, worst slack (ps), endpoints, failing endpoints, start and end of the worst path;
# none when the group has no path. The worst is taken over all path groups (clk and asynchronous checks). Its path
# goes to the paths file, searched again with the group's own pins or with its endpoint alone.
proc summarize {check group ends args} {
  global report paths_file
  if {[llength $ends] == 0} {
    puts $report "$check\t$group\tnone"
    flush $report
    return
  }
  set ends [lsort -real -index 0 $ends]
  lassign [lindex $ends 0] slack from to endpoint
  set failing 0
  foreach end $ends {
    if {[lindex $end 0] >= 0} {
      break
    }
    incr failing
  }
  puts $report [join [list $check $group $slack [llength $ends] $failing $from $to] "\t"]
  flush $report
  set out [open $paths_file a]
  puts $out "# $check $group"
  close $out
  if {[llength $args] == 0} {
    set args [list -to $endpoint]
  }
  report_checks -path_delay $check -group_path_count 1 -sort_by_slack {*}$args -format full_clock_expanded \
    -fields {fanout capacitance slew input_pin} -digits 1 >> $paths_file
  puts "flat timing: $check $group after [elapsed] s"
}

# Groups that pass given pins or start at given ports are searched on their own.
proc judge {check group args} {
  summarize $check $group [find_ends $check {*}$args] {*}$args
}

# Top ports by bus, the clock aside. A bus held by case analysis in this mode has no paths and says so.
proc port_buses {ports} {
  set buses {}
  foreach port $ports {
    dict lappend buses [regsub {\[\d+\]$} [get_full_name $port] ""] $port
  }
  return $buses
}

proc held {ports} {
  set values [lmap port $ports { sta::pin_case_logic_value [sta::get_port_pin $port] }]
  expr {[lsearch -exact $values X] < 0 ? [lindex $values 0] : ""}
}

set checks [expr {$::env(CHECKS) eq "both" ? {max min} : $::env(CHECKS)}]
set count [llength $tiles]
set inputs [port_buses [all_inputs -no_clocks]]
set outputs [port_buses [all_outputs]]
set clocks [dict keys [dict remove [port_buses [all_inputs]] {*}[dict keys $inputs]]]
foreach check $checks {
  # Neighbour paths: out of one tile's east side into the next tile. A second -through on the partner pin finds
  # nothing, because both pins lie on one net.
  for {set index 0} {$index < $count - 1} {incr index} {
    set west [lindex $tiles $index]
    set east [lindex $tiles [expr {$index + 1}]]
    judge $check "neighbour $west $east" -through [get_pins "$west/east_* $west/scan_out*"] -to [get_cells $east/*]
  }

  # Top to tile: the first tile's west side and every tile's north-edge controls; tile to top: the last tile's east
  # side
  set first [lindex $tiles 0]
  set last [lindex $tiles end]
  judge $check "top to $first west" -through [get_pins "$first/west_* $first/scan_in*"]
  foreach tile $tiles {
    judge $check "top to $tile controls" -through [get_pins "$tile/pipe_en $tile/rst_n $tile/scan_en"]
  }
  judge $check "$last east to top" -through [get_pins "$last/east_* $last/scan_out*"]

  # Input ports
  foreach bus $clocks {
    puts $report "$check\tinput $bus\tclock"
  }
  dict for {bus ports} $inputs {
    set value [held $ports]
    if {$value ne ""} {
      puts $report "$check\tinput $bus\theld\t$value"
    } else {
      judge $check "input $bus" -from $ports
    }
  }

  # Groups by endpoint, from one search of the whole design: output ports, the top's cells and each tile's cells
  set ends [find_ends $check]
  set by_endpoint {}
  foreach end $ends {
    lassign $end slack from name pin
    if {[get_property $pin is_port]} {
      set group "output [regsub {\[\d+\]$} $name {}]"
    } elseif {[regexp {^([^/]+)/} $name -> instance] && $instance in $tiles} {
      set group "ending in $instance"
    } else {
      set group "ending in top"
    }
    dict lappend by_endpoint $group $end
  }
  dict for {bus ports} $outputs {
    set value [held $ports]
    if {$value ne ""} {
      puts $report "$check\toutput $bus\theld\t$value"
    } else {
      dict lappend by_endpoint "output $bus"
      summarize $check "output $bus" [dict get $by_endpoint "output $bus"]
    }
  }
  foreach group [list "ending in top" {*}[lmap tile $tiles { string cat "ending in " $tile }]] {
    dict lappend by_endpoint $group
    summarize $check $group [dict get $by_endpoint $group]
  }
  summarize $check "whole design" $ends
  puts "flat timing: $check paths after [elapsed] s"
}
close $report
