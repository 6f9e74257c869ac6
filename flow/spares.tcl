# First placement and spare cells: fences and corner blockages, a placement without timing, then groups of spare
# cells on a grid over the standard-cell area and beside the registers most likely to change
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/fences.tcl
load_design

set density $::env(PLACE_DENSITY)
set seed $::env(PLACE_SEED)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

fence_edge_flops
block_tile_row_corners

global_placement -skip_io -density $density -random_seed $seed

# One group of spares: two strengths of inverter and buffer, the gates that build any small patch (a mux is an
# AOI22 with an inverter), ties and a scan flop. All LVT, which has the slack to spare.
set group_cells {
  inv_small INVx1 inv_large INVx4 buf_small BUFx2 buf_large BUFx4
  nand_a NAND2x1 nand_b NAND2x1 nor_a NOR2x1 nor_b NOR2x1
  aoi_a AOI22x1 aoi_b AOI22x1 oai OAI22x1 xor XOR2x1
  high TIEHIx1 low TIELOx1 flop SDFHx1
}

# Registers most likely to change: the configuration and control of the stream input and the pipe control in the
# top, the best record and the score logic in a tile
if {$design eq "dpd_top"} {
  set focus {u_stream_in.pending_* u_stream_in.cfg_* u_stream_in.*_q* u_stream_in.*_ptr* u_stream_in.end_x*
    u_stream_in.last_row_index* u_stream_in.stage_valid* u_stream_in.stage_last* u_pipe_ctrl.*}
} else {
  set focus {*u_best.* *u_score.*}
}

# Obstacles by row: fixed cells (taps, blocks, memories), placement blockages and the edge fences
set rows {}
foreach row [$block getRows] {
  lappend rows $row
}
set first_row [lindex $rows 0]
set row_height [[$first_row getSite] getHeight]
set site [[$first_row getSite] getWidth]
set row_origin [[$first_row getBBox] yMin]
foreach row $rows {
  set row_origin [expr {min($row_origin, [[$row getBBox] yMin])}]
}
proc row_of {y} {
  global row_origin row_height
  expr {$row_origin + ($y - $row_origin) / $row_height * $row_height}
}
array set taken {}
proc take {y0 y1 x0 x1} {
  global taken row_height
  for {set y [row_of $y0]} {$y < $y1} {incr y $row_height} {
    lappend taken($y) [list $x0 $x1]
  }
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
  set box [$inst getBBox]
  take [$box yMin] [$box yMax] [$box xMin] [$box xMax]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  take [$box yMin] [$box yMax] [$box xMin] [$box xMax]
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    take [$box yMin] [$box yMax] [$box xMin] [$box xMax]
  }
}
array set row_at {}
array set row_orient {}
foreach row $rows {
  set box [$row getBBox]
  lappend row_at([$box yMin]) [list [$box xMin] [$box xMax]]
  set row_orient([$box yMin]) [$row getOrient]
}

# A free span of the given width in the row at y, nearest to x and within reach, on the site grid
proc free_span {y x width reach} {
  global taken row_at site
  if {![info exists row_at($y)]} {
    return ""
  }
  set best ""
  foreach span $row_at($y) {
    lassign $span low high
    set start [expr {$low + (max($x - $reach, $low) - $low) / $site * $site}]
    set stop [expr {min($x + $reach, $high - $width)}]
    for {set left $start} {$left <= $stop} {incr left $site} {
      set right [expr {$left + $width}]
      set clear 1
      if {[info exists taken($y)]} {
        foreach used $taken($y) {
          if {[lindex $used 0] < $right && [lindex $used 1] > $left} {
            set clear 0
            break
          }
        }
      }
      if {$clear && ($best eq "" || abs($left - $x) < abs($best - $x))} {
        set best $left
      }
    }
  }
  return $best
}

# Places one group around (x, y): cell by cell into the nearest free sites of the rows around it
set spare_insts {}
set spare_area 0.0
set groups 0
set low_net ""
proc place_group {x y} {
  global block dbu row_height group_cells spare_insts spare_area groups taken row_orient
  set db [ord::get_db]
  set base [row_of $y]
  set reach [expr {4 * $dbu}]
  set placed {}
  foreach {kind name} $group_cells {
    set master [$db findMaster ${name}_ASAP7_75t_L]
    set width [$master getWidth]
    set spot ""
    foreach step {0 1 -1 2 -2 3 -3 4 -4} {
      set row_y [expr {$base + $step * $row_height}]
      set left [free_span $row_y $x $width $reach]
      if {$left ne ""} {
        set spot [list $left $row_y]
        break
      }
    }
    if {$spot eq ""} {
      foreach inst $placed {
        odb::dbInst_destroy $inst
      }
      return 0
    }
    lassign $spot left row_y
    set inst [odb::dbInst_create $block $master "spare_${groups}_$kind"]
    $inst setOrient $row_orient($row_y)
    $inst setLocation $left $row_y
    $inst setPlacementStatus FIRM
    lappend taken($row_y) [list $left [expr {$left + $width}]]
    lappend placed $inst
  }
  foreach inst $placed {
    lappend spare_insts $inst
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  incr groups
  return 1
}

# Standard-cell area of the function, before any spare
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Grid over the standard-cell area, its pitch set by the share of the function's cell area that the grid gets
set group_area 0.0
foreach {kind name} $group_cells {
  set master [[ord::get_db] findMaster ${name}_ASAP7_75t_L]
  set group_area [expr {$group_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set row_area 0.0
foreach row $rows {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set grid_groups [expr {$::env(SPARE_GRID_SHARE) / 100.0 * $cell_area / $group_area}]
set pitch [expr {int(sqrt($row_area / $grid_groups) * $dbu)}]
set core [$block getCoreArea]
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
  for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
    place_group $x $y
  }
}
set on_grid $groups

# Beside the focus registers: one more group for every so many of them, at the centre of each run of that many
# along a snake over 8 um columns, so that the groups follow where those registers crowd
set chosen {}
foreach inst [scan_flops] {
  foreach pattern $focus {
    if {[string match $pattern [$inst getName]]} {
      lappend chosen $inst
      break
    }
  }
}
set run $::env(SPARE_FOCUS_REGISTERS)
set ordered [snake $chosen [expr {8 * $dbu}]]
for {set first 0} {$first < [llength $ordered]} {incr first $run} {
  set sum_x 0
  set sum_y 0
  set members [lrange $ordered $first [expr {$first + $run - 1}]]
  foreach inst $members {
    lassign [centre $inst] x y
    incr sum_x $x
    incr sum_y $y
  }
  place_group [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
}
set beside [expr {$groups - $on_grid}]

# Connections: every input of a group to its tie-low cell, the flop's clock to the ungated clock and its test
# enable to scan_en, outputs open. The scan chains take the flops with the rest.
set clock_net [[$block findBTerm clk] getNet]
set enable_net [port_net scan_en]
foreach inst $spare_insts {
  regexp {^spare_(\d+)_} [$inst getName] -> group
  if {[string match *_low [$inst getName]]} {
    set net [odb::dbNet_create $block "spare_${group}_tie_low"]
    [$inst findITerm L] connect $net
    set low($group) $net
  }
}
foreach inst $spare_insts {
  regexp {^spare_(\d+)_} [$inst getName] -> group
  set flop [string match *_flop [$inst getName]]
  foreach term [$inst getITerms] {
    if {![$term isInputSignal]} continue
    set pin [[$term getMTerm] getName]
    if {$flop && $pin eq "CLK"} {
      $term connect $clock_net
    } elseif {$flop && $pin eq "SE"} {
      $term connect $enable_net
    } elseif {$flop && $pin eq "SI"} {
      continue
    } else {
      $term connect $low($group)
    }
  }
  # The flops stay free of dont-touch, which would stop the tree builder.
  if {!$flop} {
    $inst setDoNotTouch 1
  }
}
foreach group [array names low] {
  $low($group) setDoNotTouch 1
}

puts [format "spares: %d groups, %d on a grid of %.1f um and %d beside %d focus registers" $groups $on_grid \
  [expr {double($pitch) / $dbu}] $beside [llength $chosen]]
puts [format "spares: %.1f um2 of spares against %.1f um2 of function cells (%.2f%%), %.2f%% of the rows" \
  $spare_area $cell_area [expr {100.0 * $spare_area / $cell_area}] [expr {100.0 * $spare_area / $row_area}]]
set share [expr {100.0 * $spare_area / $cell_area}]
if {$share < 1.0 || $share > 2.0} {
  error [format "spares: %.2f%% of the cell area, outside 1 to 2%%" $share]
}

save_stage spares
