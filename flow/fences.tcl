# Placement fences and blockages, set before the first placement

# Pass-through flops at the edges
# The pass-through bus crosses each level through one flop at the edge where it leaves (tile) or at both edges
# (top). Those flops are found from the ports, through buffers and inverters, and fenced into a strip along
# their ports, deep enough to hold them at half density.
proc edge_flops {pattern} {
  global block
  set flops {}
  foreach port [$block getBTerms] {
    if {![string match $pattern [$port getName]]} continue
    set nets [list [$port getNet]]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach term [$net getITerms] {
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        set input [expr {[$port getIoType] eq "INPUT"}]
        if {$input == [$term isOutputSignal]} continue
        if {[regexp {^(BUF|INV)} $master]} {
          set other [$inst findITerm [expr {$input ? "Y" : "A"}]]
          lappend nets [$other getNet]
        } elseif {[string match SDFH* $master] && [[$term getMTerm] getName] eq ($input ? "D" : "QN")} {
          lappend flops $inst
        }
      }
    }
  }
  return $flops
}

proc fence_at_edge {name pattern} {
  global block dbu
  set flops [edge_flops $pattern]
  set area 0.0
  set low ""
  set high ""
  set west 0
  set core [$block getCoreArea]
  foreach port [$block getBTerms] {
    if {![string match $pattern [$port getName]]} continue
    set box [$port getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set low [expr {$low eq "" ? $y : min($low, $y)}]
    set high [expr {$high eq "" ? $y : max($high, $y)}]
    set west [expr {[$box xMin] < [$core xMin]}]
  }
  foreach inst $flops {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set low [expr {max($low - $dbu, [$core yMin])}]
  set high [expr {min($high + $dbu, [$core yMax])}]
  set depth [expr {max(3 * $dbu, 2 * $area / ($high - $low))}]
  if {$west} {
    set x0 [$core xMin]
    set x1 [expr {int($x0 + $depth)}]
  } else {
    set x1 [$core xMax]
    set x0 [expr {int($x1 - $depth)}]
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 $low $x1 $high
  set group [odb::dbGroup_create $region $name]
  foreach inst $flops {
    $group addInst $inst
  }
  puts [format "place: %d flops of %s in %.2f x %.2f um at x %.2f" [llength $flops] $pattern \
    [expr {($x1 - $x0) / double($dbu)}] [expr {($high - $low) / double($dbu)}] [expr {$x0 / double($dbu)}]]
}

proc fence_edge_flops {} {
  global design
  if {$design eq "dpd_tile"} {
    fence_at_edge pass_east east_pt_*
  } else {
    fence_at_edge pass_west pt_in_*
    fence_at_edge pass_east pt_out_*
  }
}

# Corners of the tile row, where the wires of the first tile's west pins and the last tile's east pins turn into
# the strip above the tiles. Dense logic there took the M2 they need and overflowed global routing, so soft
# blockages of 16 um keep it out and leave the corners to buffers.
proc block_tile_row_corners {} {
  global design block dbu
  if {$design ne "dpd_top"} return
  set corner [expr {16 * $dbu}]
  set first [[$block findInst u_tile_0] getBBox]
  set last [[$block findInst u_tile_7] getBBox]
  set core [$block getCoreArea]
  foreach box [list \
      [list [$core xMin] [$first yMax] [expr {[$first xMin] + $corner}] [expr {[$first yMax] + $corner}]] \
      [list [$core xMin] [expr {[$first yMax] - $corner}] [$first xMin] [$first yMax]] \
      [list [expr {[$last xMax] - $corner}] [$last yMax] [expr {[$last xMax] + $corner}] [expr {[$last yMax] + $corner}]] \
      [list [$last xMax] [expr {[$last yMax] - $corner}] [expr {[$last xMax] + $corner}] [$last yMax]]] {
    set blockage [odb::dbBlockage_create $block {*}$box]
    $blockage setSoft
  }
}
