# Spare cells: groups on a grid over the standard-cell area and beside the registers most likely to change, put
# into the free sites of the placed layout, away from the cells of the worst paths
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/scan.tcl
load_design
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDefUnits]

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

# Rows, their sites and orientation
set rows [$block getRows]
set row_height [[[lindex $rows 0] getSite] getHeight]
set site [[[lindex $rows 0] getSite] getWidth]
set row_origin [[[lindex $rows 0] getBBox] yMin]
foreach row $rows {
  set row_origin [expr {min($row_origin, [[$row getBBox] yMin])}]
}
array set row_at {}
array set row_orient {}
foreach row $rows {
  set box [$row getBBox]
  lappend row_at([$box yMin]) [list [$box xMin] [$box xMax]]
  set row_orient([$box yMin]) [$row getOrient]
}
proc row_of {y} {
  global row_origin row_height
  expr {$row_origin + ($y - $row_origin) / $row_height * $row_height}
}

# Occupied spans by row, binned by 10 um along the row: every placed cell, blockages and fences in one map, and
# the cells of the worst paths with a halo in another
set bin [expr {10 * $dbu}]
array set taken {}
array set avoided {}
proc mark {map y0 y1 x0 x1} {
  global row_height bin
  upvar #0 $map spans
  for {set y [row_of $y0]} {$y < $y1} {incr y $row_height} {
    for {set slot [expr {$x0 / $bin}]} {$slot <= ($x1 - 1) / $bin} {incr slot} {
      lappend spans($y,$slot) [list $x0 $x1]
    }
  }
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} continue
  set box [$inst getBBox]
  mark taken [$box yMin] [$box yMax] [$box xMin] [$box xMax]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  mark taken [$box yMin] [$box yMax] [$box xMin] [$box xMax]
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    mark taken [$box yMin] [$box yMax] [$box xMin] [$box xMax]
  }
}

# Cells on paths with less than SPARE_CRITICAL_SLACK of setup slack, each with a halo of half a micron along its
# row and one row above and below. The later repairs size and buffer exactly these cells, and need the free sites
# beside them.
set critical {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $::env(SPARE_CRITICAL_SLACK)] {
  foreach pin [[$path_end path] pins] {
    set inst [$pin instance]
    if {$inst ne "NULL"} {
      dict set critical [get_full_name $inst] 1
    }
  }
}
set halo [expr {$dbu / 2}]
foreach name [dict keys $critical] {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  mark avoided [expr {[$box yMin] - $row_height}] [expr {[$box yMax] + $row_height}] \
    [expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}]
}

proc clear_of {map y left right} {
  global bin
  upvar #0 $map spans
  for {set slot [expr {$left / $bin}]} {$slot <= ($right - 1) / $bin} {incr slot} {
    if {![info exists spans($y,$slot)]} continue
    foreach used $spans($y,$slot) {
      if {[lindex $used 0] < $right && [lindex $used 1] > $left} {
        return 0
      }
    }
  }
  return 1
}

# A free span of the given width in the row at y, nearest to x and within reach, on the site grid
proc free_span {y x width reach careful} {
  global row_at site
  if {![info exists row_at($y)]} {
    return ""
  }
  set best ""
  foreach span $row_at($y) {
    lassign $span low high
    set start [expr {$low + (max($x - $reach, $low) - $low) / $site * $site}]
    set stop [expr {min($x + $reach, $high - $width)}]
    for {set left $start} {$left <= $stop} {incr left $site} {
      if {$best ne "" && abs($left - $x) >= abs($best - $x)} continue
      set right [expr {$left + $width}]
      if {![clear_of taken $y $left $right]} continue
      if {$careful && ![clear_of avoided $y $left $right]} continue
      set best $left
    }
  }
  return $best
}

# Places one group around (x, y): cell by cell into the nearest free sites of the rows around it, first clear of
# the worst paths' halos and then beside them. A flop needs the widest gap, which the placed rows often hold only
# some microns away, so the search widens in steps of 4, 8 and 16 um and as many rows.
set spare_insts {}
set spare_area 0.0
set groups 0
set crowded 0
proc place_group {x y} {
  global block dbu row_height group_cells spare_insts spare_area groups taken row_orient crowded
  set db [ord::get_db]
  set base [row_of $y]
  set placed {}
  foreach {kind name} $group_cells {
    set master [$db findMaster ${name}_ASAP7_75t_L]
    set width [$master getWidth]
    set spot ""
    foreach reach {4 8 16} {
      foreach careful {1 0} {
        for {set step 0} {$step <= 2 * $reach} {incr step} {
          set row_y [expr {$base + ($step % 2 ? ($step + 1) / 2 : -$step / 2) * $row_height}]
          set left [free_span $row_y $x $width [expr {$reach * $dbu}] $careful]
          if {$left ne ""} {
            set spot [list $left $row_y]
            break
          }
        }
        if {$spot ne ""} break
      }
      if {$spot ne ""} break
    }
    if {$spot eq ""} {
      foreach inst $placed {
        odb::dbInst_destroy $inst
      }
      return 0
    }
    lassign $spot left row_y
    if {!$careful} {
      incr crowded
    }
    set inst [odb::dbInst_create $block $master "spare_${groups}_$kind"]
    $inst setOrient $row_orient($row_y)
    $inst setLocation $left $row_y
    $inst setPlacementStatus FIRM
    mark taken $row_y [expr {$row_y + $row_height}] $left [expr {$left + $width}]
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

# Standard-cell area of the function as placed and repaired, before any spare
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

# Inputs of a group on its tie-low cell, outputs open
foreach inst $spare_insts {
  if {[regexp {^spare_(\d+)_low$} [$inst getName] -> group]} {
    set net [odb::dbNet_create $block "spare_${group}_tie_low"]
    [$inst findITerm L] connect $net
    set low($group) $net
  }
}
set function_flops {}
foreach inst [scan_flops] {
  if {![string match spare_* [$inst getName]]} {
    lappend function_flops $inst
  }
}
proc nearest_flop {inst} {
  global function_flops
  lassign [centre $inst] x y
  set best ""
  foreach flop $function_flops {
    lassign [centre $flop] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  return $best
}
set clock_net [[$block findBTerm clk] getNet]
foreach inst $spare_insts {
  regexp {^spare_(\d+)_} [$inst getName] -> group
  if {![string match *_flop [$inst getName]]} {
    foreach term [$inst getITerms] {
      if {[$term isInputSignal]} {
        $term connect $low($group)
      }
    }
    $inst setDoNotTouch 1
    continue
  }

  # A spare flop joins the chain just ahead of the nearest function flop and takes its test enable from the same
  # leaf of the scan_en tree, which placement has already built. The flop stays free of dont-touch, which would
  # stop the tree builder, and its clock is the ungated one.
  set next [nearest_flop $inst]
  set shift_in [[$next findITerm SI] getNet]
  [$next findITerm SI] disconnect
  [$inst findITerm SI] connect $shift_in
  [$next findITerm SI] connect [output_net $inst QN]
  [$inst findITerm SE] connect [[$next findITerm SE] getNet]
  [$inst findITerm CLK] connect $clock_net
  [$inst findITerm D] connect $low($group)
}
foreach group [array names low] {
  $low($group) setDoNotTouch 1
}
check_placement

puts [format "spares: %d groups, %d on a grid of %.1f um and %d beside %d focus registers" $groups $on_grid \
  [expr {double($pitch) / $dbu}] $beside [llength $chosen]]
puts [format "spares: %.1f um2 of spares against %.1f um2 of function cells (%.2f%%), %.2f%% of the rows" \
  $spare_area $cell_area [expr {100.0 * $spare_area / $cell_area}] [expr {100.0 * $spare_area / $row_area}]]
puts [format "spares: %d cells on paths under %s ps of slack kept clear, %d spare cells placed beside them" \
  [dict size $critical] $::env(SPARE_CRITICAL_SLACK) $crowded]
set share [expr {100.0 * $spare_area / $cell_area}]
if {$share < 1.0 || $share > 2.0} {
  error [format "spares: %.2f%% of the cell area, outside 1 to 2%%" $share]
}

estimate_parasitics -placement
save_stage spares
report_stage spares
