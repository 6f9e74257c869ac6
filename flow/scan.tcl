# Scan insertion by odb: flop swap after the floorplan, chains stitched by location after a first placement

# Every DFFHQN becomes the SDFH of its size and Vt. Both store the inverse of D on QN, so the function stays. The
# scan flop has two more pins, so it is a new instance that takes the old one's name, place and nets.
proc swap_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} $master -> size vt]} continue
    set name [$inst getName]
    set nets {}
    foreach term [$inst getITerms] {
      if {[$term getNet] ne "NULL"} {
        lappend nets [[$term getMTerm] getName] [$term getNet]
      }
    }
    set twin [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] "scan_swap_$swapped"]
    odb::dbInst_destroy $inst
    $twin rename $name
    foreach {pin net} $nets {
      [$twin findITerm $pin] connect $net
    }
    incr swapped
  }
  puts "scan: $swapped flops swapped for scan flops"
  return $swapped
}

proc port_net {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set term [$inst findITerm $pin]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $term connect $net
  }
  return $net
}

# Test enables of scan flops and clock gates go to scan_en. Synthesis ties the gates' SE low.
proc join_scan_enables {} {
  set enable [port_net scan_en]
  set joined 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(SDFH|ICG)} [[$inst getMaster] getName]]} continue
    set term [$inst findITerm SE]
    $term disconnect
    $term connect $enable
    incr joined
  }
  puts "scan: $joined test enables on scan_en"
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Flops of one chain in snake order over columns of the given width, west to east
proc snake {flops column} {
  set keyed {}
  foreach inst $flops {
    lassign [centre $inst] x y
    set slot [expr {$x / $column}]
    set along [expr {$slot % 2 ? -$y : $y}]
    lappend keyed [list $slot $along [$inst getName] $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] { lindex $entry 3 }
}

# Splits the flops into bands of equal count by height, one chain each, south to north
proc bands {flops count} {
  set keyed {}
  foreach inst $flops {
    lassign [centre $inst] x y
    lappend keyed [list $y [$inst getName] $inst]
  }
  set sorted [lmap entry [lsort -integer -index 0 [lsort -index 1 $keyed]] { lindex $entry 2 }]
  set total [llength $sorted]
  set result {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    lappend result [lrange $sorted $first $last]
  }
  return $result
}

# Threads one chain: head net -> SI ... QN -> the pin or port that takes the tail
proc thread_chain {head flops} {
  set net $head
  foreach inst $flops {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set net [output_net $inst QN]
  }
  return $net
}

# Ends a chain on an output port, taking the port off whatever drove it before
proc end_on_port {tail name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  set old [$port getNet]
  $port disconnect
  $port connect $tail
  if {$old ne "NULL"} {
    drop_dead_drivers $old
  }
}

# Removes buffers and tie cells left without loads, back along their inputs
proc drop_dead_drivers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set drivers {}
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        lappend drivers [$term getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || [llength $drivers] != 1} return
    set inst [lindex $drivers 0]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|TIE|HB)} $master]} return
    set next "NULL"
    set input [$inst findITerm A]
    if {$input ne "NULL"} {
      set next [$input getNet]
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

# Eight chains by location. In a tile each chain is a band of flops from its scan_in on the west edge to its
# scan_out on the east edge. In the top each chain runs through a band of the top's own flops, from east to west,
# and then into the same chain of u_tile_0, whose scan_out already runs on through the tiles to the top's port.
proc stitch_chains {count column} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set flops [scan_flops]
  set first_tile NULL
  set lowest ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "dpd_tile"} continue
    regexp {(\d+)\D*$} [$inst getName] -> index
    if {$lowest eq "" || $index < $lowest} {
      set lowest $index
      set first_tile $inst
    }
  }
  set chain 0
  foreach band [bands $flops $count] {
    set order [snake $band [expr {round($column * $dbu)}]]
    set head [port_net "scan_in\[$chain\]"]
    if {$first_tile eq "NULL"} {
      end_on_port [thread_chain $head $order] "scan_out\[$chain\]"
    } else {
      set order [lreverse $order]
      set entry [$first_tile findITerm "scan_in\[$chain\]"]
      set old [$entry getNet]
      $entry disconnect
      $entry connect [thread_chain $head $order]
      if {$old ne "NULL"} {
        drop_dead_drivers $old
      }
    }
    puts "scan: chain $chain has [llength $order] flops"
    incr chain
  }
}
