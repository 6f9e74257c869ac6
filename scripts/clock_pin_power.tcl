# Internal power of each register and memory clock pin, and of its cell, on a sign-off power run's activity (mW);
# with CLOCK_GATES=1 the clock pins of the clock gates too
foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
# The run writes its constraints in ns and pF. The clock is left out: the timer takes a clock pin's activity from
# the clock's period on the ungated tree, whatever the activity set on it, so the clock pins' share could not be
# separated there. Slews do not depend on it.
set_cmd_units -time ns -capacitance pF
foreach path $::env(SDC) {
  set sdc [open $path]
  foreach line [split [read $sdc] \n] {
    if {![regexp {^(create_clock|set_clock_|set_propagated_clock|set_input_delay|set_output_delay)} $line]} {
      eval $line
    }
  }
  close $sdc
}
read_spef $::env(SPEF)

# Activity of the run, in transitions per second and duty, by port or by instance.pin
namespace eval ::so {}
source $::env(ACTIVITY)
set missing 0
foreach name [array names ::so::activity] {
  lassign $::so::activity($name) density duty
  set port [get_ports -quiet $name]
  if {$port ne ""} {
    if {[get_property $port direction] eq "input"} {
      sta::set_power_input_port_activity $port $density $duty
    }
    continue
  }
  set dot [string last . $name]
  set pin [sta::find_pin "[string range $name 0 [expr {$dot - 1}]]/[string range $name [expr {$dot + 1}] end]"]
  if {$pin eq "NULL" || $pin eq ""} {
    incr missing
    continue
  }
  sta::set_power_pin_activity $pin $density $duty
}
puts "clock_pin_power: [array size ::so::activity] activities, $missing on pins that the netlist lacks"
report_power

# Clock pins
set with_gates [expr {[info exists ::env(CLOCK_GATES)] && $::env(CLOCK_GATES) eq "1"}]
set clock_pins {}
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {[regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} $master]} {
    set port CLK
  } elseif {[string match fakeram* $master]} {
    set port clk
  } elseif {$with_gates && [string match ICG* $master]} {
    set port CLK
  } else {
    continue
  }
  set pin [sta::find_pin "[get_full_name $inst]/$port"]
  if {$pin eq "NULL" || $pin eq ""} {
    error "clock_pin_power: [get_full_name $inst] ($master) has no clock pin"
  }
  set name "[get_full_name $inst].$port"
  if {![info exists ::so::activity($name)]} {
    error "clock_pin_power: no activity for $name"
  }
  lappend clock_pins [list $inst $master $pin $name $port]
}

# An input pin's internal power scales with its own transition density, and the outputs of these cells draw theirs
# on arcs from the clock pin alone, whose weight does not depend on that density. Halving the clock pins' density
# therefore halves their own internal power and leaves every other pin's as it was.
set scene [sta::cmd_scene]
set before {}
foreach entry $clock_pins {
  lappend before [lindex [sta::instance_power [lindex $entry 0] $scene] 0]
}
foreach entry $clock_pins {
  lassign $::so::activity([lindex $entry 3]) density duty
  sta::set_power_pin_activity [lindex $entry 2] [expr {$density / 2.0}] $duty
}
set halves {}
foreach entry $clock_pins {
  lappend halves [lindex [sta::instance_power [lindex $entry 0] $scene] 0]
}

# A clock gate's output arcs depend on the enable alone, which holds for the kit's cells. A cell whose power is not
# linear in its clock pin's density would break the halving, so a quarter of the density must lose half as much.
foreach entry $clock_pins {
  lassign $::so::activity([lindex $entry 3]) density duty
  sta::set_power_pin_activity [lindex $entry 2] [expr {$density / 4.0}] $duty
}
set worst 0.0
set worst_name ""
foreach entry $clock_pins internal $before half $halves {
  set quarter [lindex [sta::instance_power [lindex $entry 0] $scene] 0]
  set step [expr {$internal - $half}]
  set gap [expr {abs($step - 2.0 * ($half - $quarter))}]
  if {$step > 0 && $gap / $step > $worst} {
    set worst [expr {$gap / $step}]
    set worst_name [get_full_name [lindex $entry 0]]
  }
}
if {$worst > 0.01} {
  error [format "clock_pin_power: %s is %.1f%% off linear in its clock pin's density" $worst_name [expr {100 * $worst}]]
}

set out [open $::env(OUT) w]
puts $out "instance\tmaster\tpin\tclock_pin_internal_mw\tcell_internal_mw"
set sum 0.0
foreach entry $clock_pins internal $before half $halves {
  set pin_mw [expr {2.0 * ($internal - $half) * 1e3}]
  set sum [expr {$sum + $pin_mw}]
  puts $out [format "%s\t%s\t%s\t%.6g\t%.6g" [get_full_name [lindex $entry 0]] [lindex $entry 1] [lindex $entry 4] \
    $pin_mw [expr {$internal * 1e3}]]
}
close $out
puts [format "clock_pin_power: %d clock pins, %.4f mW, in %s; at most %.3f%% off linear" [llength $clock_pins] $sum \
  $::env(OUT) [expr {100 * $worst}]]
