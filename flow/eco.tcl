# Metal-only ECO on the base's final layout: the computed patch goes in at each changed register's D input, built
# from the nearest unused spares, and only the touched nets are routed again. No cell moves, comes or goes.
source $::env(FLOW_DIR)/common.tcl
load_design {ss ff} built
read_spef $::env(BASE_SPEF)
source $::env(PATCH)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set report $results/$design.eco.rpt
file delete $report

# Registers by name without the type suffix of synthesis, which carries the reset value
proc plain_name {name} {
  regsub {\$_[A-Z0-9_]+_$} [string map {\\ ""} $name] "" name
  return $name
}
array set register {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]} {
    set register([plain_name [$inst getName]]) $inst
  }
}

# Spare cells not yet in use, by group and kind: an unused spare's output has no net.
array set spare {}
array set spare_tie {}
array set spare_place {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_([a-z]+)(_[a-z]+)?$} [$inst getName] -> group kind variant]} continue
  lassign [$inst getLocation] x y
  lappend spare_place($group) $x $y
  if {$kind eq "low"} {
    set spare_tie($group) [[$inst findITerm L] getNet]
    continue
  }
  set output NULL
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      set output [$term getNet]
    }
  }
  if {$output eq "NULL" && $kind ne "flop"} {
    lappend spare($group,$kind) $inst
  }
}

proc group_centre {group} {
  global spare_place
  set sum_x 0
  set sum_y 0
  set count 0
  foreach {x y} $spare_place($group) {
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

# Nearest group to a point that still holds the kinds asked for
proc nearest_group {x y needs} {
  global spare spare_place
  set best ""
  foreach group [array names spare_place] {
    set enough 1
    foreach {kind count} $needs {
      if {![info exists spare($group,$kind)] || [llength $spare($group,$kind)] < $count} {
        set enough 0
      }
    }
    if {!$enough} continue
    lassign [group_centre $group] gx gy
    set distance [expr {abs($gx - $x) + abs($gy - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $group $distance]
    }
  }
  if {$best eq ""} {
    error "eco: no spare group holds $needs"
  }
  return $best
}

# Connections to a dont-touch cell or net are refused, so the mark comes off while a pin changes. Every change is
# logged, so that a trial patch can be taken back.
set changes {}
proc reconnect {term net} {
  lappend ::changes [list pin $term [$term getNet]]
  set inst [$term getInst]
  set held_inst [$inst isDoNotTouch]
  set old [$term getNet]
  set held_old [expr {$old ne "NULL" && [$old isDoNotTouch]}]
  set held_new [expr {$net ne "NULL" && [$net isDoNotTouch]}]
  $inst setDoNotTouch 0
  if {$held_old} { $old setDoNotTouch 0 }
  if {$held_new} { $net setDoNotTouch 0 }
  if {$old ne "NULL"} {
    $term disconnect
    touch $old
  }
  if {$net ne "NULL"} {
    $term connect $net
    touch $net
  }
  if {$held_old} { $old setDoNotTouch 1 }
  if {$held_new} { $net setDoNotTouch 1 }
  $inst setDoNotTouch $held_inst
}

array set touched {}
proc touch {net} {
  global touched
  set touched([$net getName]) $net
}

proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      incr count
    }
  }
  return $count
}

# The net that a leaf of the patch names: a register's or macro's output, or an input port behind its buffer
proc leaf_net {leaf target} {
  global register block net_by_name
  lassign $leaf kind name pin
  if {$kind eq "point"} {
    set net [[$target findITerm D] getNet]
  } elseif {$kind eq "net"} {
    if {![info exists net_by_name($name)]} {
      error "eco: the base has no net $name"
    }
    set net $net_by_name($name)
  } elseif {$kind eq "register"} {
    if {![info exists register($name)]} {
      error "eco: the base has no register $name"
    }
    set net [[$register($name) findITerm $pin] getNet]
  } elseif {$kind eq "macro"} {
    set net [[[$block findInst $name] findITerm $pin] getNet]
  } else {
    set net [[$block findBTerm $name] getNet]
    set terms [$net getITerms]
    if {[llength $terms] == 1 && [string match BUF* [[[[lindex $terms 0] getInst] getMaster] getName]]} {
      set net [[[[lindex $terms 0] getInst] findITerm Y] getNet]
    }
  }
  if {$net eq "NULL"} {
    error "eco: leaf $leaf has no net"
  }
  return $net
}

# Slack at the changed registers, before
set targets {}
foreach entry $eco_patch {
  set name [lindex $entry 0]
  if {![info exists register($name)]} {
    error "eco: the base has no register $name"
  }
  lappend targets [$register($name) getName]
}
proc report_targets {title} {
  global targets report
  set file [open $report a]
  puts $file $title
  close $file
  foreach name $targets {
    set pin [get_pins -of_objects [get_cells $name] -filter "name == D"]
    tee -append -file $report [list report_checks -to $pin -path_delay max -scenes ss -format end]
    foreach scene {ss ff} {
      tee -append -file $report [list report_checks -to $pin -path_delay min -scenes $scene -format end]
    }
  }
}
report_targets "Slack at the D inputs of the changed registers, base"

# Nets by name without escapes, as the patch names them
array set net_by_name {}
foreach net [$block getNets] {
  set net_by_name([string map {\\ ""} [$net getName]]) $net
}

# Copies of a signal: nets that carry it through buffers and inverters of the base, each with its polarity. Clock
# nets, spare ties and the nets given stay out.
proc copies_of {net avoid} {
  set found [list [list $net 0]]
  set queue [list [list $net 0]]
  while {[llength $queue] && [llength $found] < 64} {
    set queue [lassign $queue entry]
    lassign $entry current inverted
    foreach term [$current getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|INV|HB)} $master] || [string match spare_* [$inst getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL" || [$output getSigType] eq "CLOCK" || [lsearch -exact $avoid $output] >= 0} continue
      if {[lsearch -index 0 -exact $found $output] >= 0} continue
      set entry [list $output [expr {$inverted ^ [string match INV* $master]}]]
      lappend found $entry
      lappend queue $entry
    }
  }
  return $found
}

# Distance from a point to the nearest pin of a net, leaving out the cells given
proc net_distance {net x y skip} {
  set best ""
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[lsearch -exact $skip $inst] >= 0} continue
    lassign [$inst getLocation] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  foreach port [$net getBTerms] {
    set box [$port getBBox]
    set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  if {$best eq ""} {
    return 1e12
  }
  return $best
}

# Takes the next free spare of a kind from a group
proc take_spare {group kind {prefer *}} {
  global spare
  set free $spare($group,$kind)
  set index [lsearch -exact [lmap inst $free {string match $prefer [[$inst getMaster] getName]}] 1]
  if {$index < 0} {
    set index 0
  }
  set inst [lindex $free $index]
  set spare($group,$kind) [lreplace $free $index $index]
  return $inst
}

# One patch at its place: spares of the nearest group that holds the gates, connected to the leaves. At the D
# input (place d) the register takes a new net. In place of the D input's driver (place driver) the D net keeps its
# name and the old driver comes off it. Each leaf is taken as named (variant direct), from the copy of its signal
# nearest the group (near), or from the nearest copy of either polarity with a spare inverter behind a complement
# (any), so that a buffered net that already runs to the place stays in use. Returns the group, the spares used,
# the gates left dead and the spare inputs that the patch wired to the leaves.
set new_nets 0
proc apply_patch {name choice variant} {
  global register spare spare_tie eco_cells block new_nets
  lassign $choice place leaves gates output note
  set target $register($name)
  lassign [$target getLocation] x y
  set needs {}
  foreach gate $gates {
    dict incr needs [lindex $gate 0]
  }
  set group [lindex [nearest_group $x $y $needs] 0]
  lassign [group_centre $group] gx gy

  set d [$target findITerm D]
  set old [$d getNet]
  set keep_net [expr {$place eq "driver"}]
  set driver ""
  if {$keep_net} {
    foreach term [$old getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
  }
  set avoid [list $old]
  set inverters [expr {[info exists spare($group,inv)] ? [llength $spare($group,inv)] : 0}]
  if {[dict exists $needs inv]} {
    incr inverters -[dict get $needs inv]
  }
  set extra {}
  set signals {}
  foreach leaf $leaves {
    set net [leaf_net $leaf $target]
    if {$variant ne "direct" && [lindex $leaf 0] ne "point"} {
      set best [list $net 0 [net_distance $net $gx $gy [list $driver]]]
      foreach copy [copies_of $net $avoid] {
        lassign $copy other inverted
        if {$inverted && ($variant ne "any" || $inverters <= 0)} continue
        set distance [net_distance $other $gx $gy [list $driver]]
        if {$distance < [lindex $best 2]} {
          set best [list $other $inverted $distance]
        }
      }
      lassign $best net inverted
      if {$inverted} {
        set inst [take_spare $group inv]
        set copy [odb::dbNet_create $block "eco_net_[incr new_nets]"]
        lappend ::changes [list net $copy]
        reconnect [$inst findITerm A] $net
        reconnect [$inst findITerm Y] $copy
        lappend extra [$inst getName]
        incr inverters -1
        set net $copy
      }
    }
    lappend signals $net
  }

  set dead {}
  if {$keep_net} {
    if {[loads $old] != 1} {
      error "eco: $name: the D net has other loads, so its driver cannot go"
    }
    foreach term [$old getITerms] {
      if {[$term isOutputSignal]} {
        lappend dead [$term getInst]
        reconnect $term NULL
      }
    }
  }

  set used {}
  set wired {}
  set leaf_count [llength $leaves]
  set count 0
  foreach gate $gates {
    lassign $gate kind inputs
    set inst [take_spare $group $kind]
    lassign [dict get $eco_cells $kind] master pins
    if {$keep_net && [incr count] == [llength $gates]} {
      set net $old
    } else {
      set net [odb::dbNet_create $block "eco_net_[incr new_nets]"]
      lappend ::changes [list net $net]
    }
    foreach pin $pins index $inputs {
      reconnect [$inst findITerm $pin] [lindex $signals $index]
      if {$index < $leaf_count} {
        lappend wired [$inst findITerm $pin]
      }
    }
    reconnect [$inst findITerm Y] $net
    lappend signals $net
    lappend used [$inst getName]
  }
  if {!$keep_net} {
    reconnect $d [lindex $signals $output]
  }
  return [list $group [concat $extra $used] $dead $wired]
}

# Slew and load misses beyond the base's
proc electrical_misses {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] - $::base_misses}
}

# While the patch adds slew or load misses, the wired spare input with the worst slew sits on a wire too long for
# its driver: a spare buffer of the group nearest the middle of that wire goes on it, from the nearest other pin
# of the net. Returns the buffers used.
proc buffer_long_wires {wired} {
  global block new_nets
  set added {}
  while {[electrical_misses] > 0 && [llength $wired]} {
    set worst ""
    foreach term $wired {
      set pin [get_pins -of_objects [get_cells [[$term getInst] getName]] -filter "name == [[$term getMTerm] getName]"]
      set slew [get_property $pin slew_max]
      if {$worst eq "" || $slew > [lindex $worst 1]} {
        set worst [list $term $slew]
      }
    }
    set term [lindex $worst 0]
    set wired [lsearch -all -inline -not -exact $wired $term]
    set net [$term getNet]
    lassign [[$term getInst] getLocation] x y
    set nearest ""
    foreach other [$net getITerms] {
      if {$other eq $term} continue
      lassign [[$other getInst] getLocation] ox oy
      set distance [expr {abs($ox - $x) + abs($oy - $y)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $ox $oy]
      }
    }
    lassign $nearest distance ox oy
    set found [nearest_group [expr {($x + $ox) / 2}] [expr {($y + $oy) / 2}] {buf 1}]
    set inst [take_spare [lindex $found 0] buf BUFx4*]
    set buffered [odb::dbNet_create $block "eco_net_[incr new_nets]"]
    lappend ::changes [list net $buffered]
    reconnect [$inst findITerm A] $net
    reconnect [$inst findITerm Y] $buffered
    reconnect $term $buffered
    lappend added [$inst getName]
  }
  return $added
}

# Takes back every logged change since the mark
proc undo_to {mark} {
  while {[llength $::changes] > $mark} {
    set change [lindex $::changes end]
    set ::changes [lrange $::changes 0 end-1]
    if {[lindex $change 0] eq "pin"} {
      lassign $change kind term net
      set inst [$term getInst]
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      set current [$term getNet]
      foreach other [list $current $net] {
        if {$other ne "NULL"} { $other setDoNotTouch 0 }
      }
      if {$current ne "NULL"} { $term disconnect }
      if {$net ne "NULL"} { $term connect $net }
      $inst setDoNotTouch $held
    } else {
      odb::dbNet_destroy [lindex $change 1]
    }
  }
  foreach group [array names ::spare_tie] {
    $::spare_tie($group) setDoNotTouch 1
  }
}

# Patch: every choice of each register is tried with its leaves taken in each way, against the base's parasitics
# with estimates on the new wires, and after spare buffers on wires too long for the slew limit. A trial passes with
# setup and hold met at the D input and over the design, and no slew or load miss beyond the base's; the passing
# trial with the most setup slack at D is built.
set base_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
set setup_floor [expr {min(0.0, [sta::worst_slack -max])}]
set hold_floor [expr {min(0.0, [sta::worst_slack -min])}]

proc judge {name choice variant} {
  global register setup_floor hold_floor report
  set pin [get_pins -of_objects [get_cells [$register($name) getName]] -filter "name == D"]
  lassign [apply_patch $name $choice $variant] group used killed wired
  set buffers [buffer_long_wires $wired]
  set wiring {}
  foreach term $wired {
    lappend wiring "[[$term getInst] getName]/[[$term getMTerm] getName]=[[$term getNet] getName]"
  }
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  set worst_setup [sta::worst_slack -max]
  set worst_hold [sta::worst_slack -min]
  set misses [electrical_misses]
  set pass [expr {$setup >= 0 && $hold >= 0 && $worst_setup >= $setup_floor && $worst_hold >= $hold_floor &&
    $misses <= 0}]
  set text [format "%s: %s at %s, leaves %s (%s): D setup %.1f ps, hold %.1f ps; design %.1f / %.1f ps;\
    %d more slew or load misses; %d buffers%s" $name [expr {$pass ? "passes" : "fails"}] [lindex $choice 0] \
    $variant [lindex $choice end] $setup $hold $worst_setup $worst_hold $misses [llength $buffers] \
    [expr {[llength $buffers] ? " ([join $buffers {, }])" : ""}]]
  return [list $pass $setup [lsort $wiring] [concat $used $buffers] $killed $group $text]
}

set dead {}
foreach entry $eco_patch {
  set name [lindex $entry 0]
  set best ""
  set seen {}
  set spares_before [array get spare]
  set touched_before [array get touched]
  foreach choice [lrange $entry 1 end] {
    foreach variant {direct near any} {
      set mark [llength $changes]
      lassign [judge $name $choice $variant] pass setup wiring used killed group text
      undo_to $mark
      array unset spare
      array set spare $spares_before
      array unset touched
      array set touched $touched_before
      set key [list [lindex $choice 0] [lindex $choice 2] $wiring]
      if {[lsearch -exact $seen $key] >= 0} continue
      lappend seen $key
      set file [open $report a]
      puts $file "trial $text"
      close $file
      if {$pass && ($best eq "" || $setup > [lindex $best 2])} {
        set best [list $choice $variant $setup]
      }
    }
  }
  if {$best eq ""} {
    error "eco: $name: no trial meets setup, hold, slew and load"
  }
  lassign $best choice variant
  lassign [judge $name $choice $variant] pass setup wiring used killed group text
  if {!$pass} {
    error "eco: $name: the chosen patch fails when built again: $text"
  }
  lappend dead {*}$killed
  set file [open $report a]
  puts $file "built $text"
  puts $file "$name: group $group, spares [join $used {, }]"
  close $file
}

# Dead logic: gates whose outputs drive nothing any more are disconnected, their inputs tied low at the nearest
# group, back through the cone. Registers, macros, clock gates and spares stay as they are. Nets left with no pin
# go, and their wires with them.
set swept {}
set gone {}
while {[llength $dead]} {
  set dead [lassign $dead inst]
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock] || [string match spare_* [$inst getName]] ||
      [string match ICG* [$master getName]] || [lsearch -exact $swept $inst] >= 0} continue
  set alive 0
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [loads [$term getNet]] > 0} {
      set alive 1
    }
  }
  if {$alive} continue
  lassign [$inst getLocation] x y
  set tie $spare_tie([lindex [nearest_group $x $y {}] 0])
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$term getSigType] in {POWER GROUND}} continue
    if {[$term isOutputSignal]} {
      reconnect $term NULL
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        unset -nocomplain touched([$net getName])
        lappend gone [$net getName]
        odb::dbNet_destroy $net
      }
    } else {
      reconnect $term $tie
      if {[loads $net] == 0} {
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            lappend dead [$other getInst]
          }
        }
      }
    }
  }
  lappend swept $inst
}
set file [open $report a]
puts $file "Dead gates, disconnected and tied low: [llength $swept]"
foreach inst $swept {
  puts $file "  [$inst getName] ([[$inst getMaster] getName])"
}
close $file

# Routing of the touched nets only. Their old wires go, the global router plans them around the rest, and the
# detailed router finishes them; the tie nets of the spares are among them.
global_route -start_incremental
foreach name [lsort [array names touched]] {
  set net $touched($name)
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $results/$design.route_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1

# Extraction and timing at both corners; a violation stops the stage, since only spares could mend it
set spef $results/$design.final.spef
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $spef
read_spef $spef
report_targets "Slack at the D inputs of the changed registers, after the ECO"
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set misses [electrical_misses]
set file [open $report a]
puts $file [format "Nets rerouted: %d, nets removed: %d. Worst slack: setup %.1f ps, hold %.1f ps.\
  Slew or load misses beyond the base's: %d" [array size touched] [llength $gone] $setup $hold $misses]
close $file
tee -append -file $report {report_check_types -max_slew -max_capacitance -violators}

# The nets routed again or removed, for sign-off's frozen check: every other net keeps its wiring on every layer
set file [open $results/frozen.toml w]
puts $file "# Nets that the ECO connected and routed again or removed with the dead gates, written by flow/eco.tcl"
puts $file "\[frozen\]"
set names {}
foreach name [lsort [concat [array names touched] $gone]] {
  lappend names "\"[string map {\\ \\\\ \" \\\"} $name]\""
}
puts $file "except = \[[join $names {, }]\]"
close $file

detailed_route -check_only -output_drc $results/$design.final_drc.rpt
check_wiring
check_placement
set antennas [check_antennas -report_file $results/$design.final_antenna.rpt]
puts "eco: $antennas antenna violations"

write_db $results/$design.final.odb
write_def $results/$design.final.def
write_verilog -remove_cells $::env(FILL_CELLS) $results/$design.final.v
write_sdc $results/$design.final.sdc
report_stage final
if {$setup < 0 || $hold < 0 || $misses > 0} {
  error [format "eco: setup %.1f ps, hold %.1f ps and %d more slew or load misses after the ECO; mend with spares" \
    $setup $hold $misses]
}
