# Top floorplan: tile row, memories, die, rows, tracks, pins, taps and scan flops
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/scan.tcl
load_design

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc microns {value} {
  global dbu
  expr {double($value) / $dbu}
}

# Origins of hard blocks go on a grid of 0.432 um in x (8 sites, 9 M5 tracks) and 2.16 um in y (8 rows,
# 45 M4 tracks), so that their pins stay on the top's tracks.
proc snap_x {x} {
  expr {round($x / 0.432) * 0.432}
}
proc snap_y {y} {
  expr {round($y / 2.16) * 2.16}
}
proc snap_up_x {x} {
  expr {ceil($x / 0.432 - 1e-6) * 0.432}
}
proc snap_down_x {x} {
  expr {floor($x / 0.432 + 1e-6) * 0.432}
}

# Hard blocks by master, tiles in the order of their index
set tiles {}
set line_memories {}
set grid_memories {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  switch $master {
    dpd_tile {
      regexp {(\d+)\D*$} [$inst getName] -> index
      lappend tiles [list $index $inst]
    }
    fakeram_256x128 {
      lappend line_memories $inst
    }
    fakeram7_2048x39 {
      lappend grid_memories $inst
    }
  }
}
set tiles [lmap entry [lsort -integer -index 0 $tiles] { lindex $entry 1 }]

# Memories by the last index in their names, then by name, so that the two memories of one row or bank (left and
# right image, sums and iterates) share a pin channel and its address logic
proc by_bank {memories} {
  set keyed {}
  foreach inst $memories {
    set name [$inst getName]
    set numbers [regexp -all -inline {\d+} $name]
    lappend keyed [list [lindex $numbers end] $name $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -index 1 $keyed]] { lindex $entry 2 }
}
set line_memories [by_bank $line_memories]
set grid_memories [by_bank $grid_memories]
if {[llength $tiles] != 8 || [llength $line_memories] != 8 || [llength $grid_memories] != 6} {
  error "floorplan: expected 8 tiles, 8 line and 6 grid memories, found [llength $tiles], [llength $line_memories],\
    [llength $grid_memories]"
}

set tile_master [[lindex $tiles 0] getMaster]
set tile_width [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]
set line_master [[lindex $line_memories 0] getMaster]
set line_width [microns [$line_master getWidth]]
set line_height [microns [$line_master getHeight]]
set grid_master [[lindex $grid_memories 0] getMaster]
set grid_width [microns [$grid_master getWidth]]
set grid_height [microns [$grid_master getHeight]]

# Plan
# The tiles stand in a row along the south edge, west to east, 2.16 um apart. The grid memories stand in three
# facing pairs beside the last tile, from GRID_BASE up, with the east logic below them. The line memories stand in
# four facing pairs above the first tiles, flush with the north edge, and the feeder's logic lies between them
# and the tiles. Facing memories share a pin channel; the backs of neighbouring pairs abut.
set margin 1.08
set west_strip 15.0
set tile_gap 2.16
set east_gap 8.64
set pin_channel 10.0
set east_margin 10.0
set north_margin 2.16
set grid_base 95.0
# The strip between the tiles and the line memories is the only way west for the feeder's 330 column bits into the
# first tile, and the M5 straps' via stacks there take about a third of M4 at every strap. At 20 um it overflowed
# global routing at the strap columns; 26 um does not. The memories start 10 um east of the first tile, so that
# the columns can turn down into the west strip above its corner.
set feeder_strip 26.0
set line_offset 10.0

set tile_x0 [snap_x $west_strip]
set tile_y0 [snap_y 2.16]
set tile_pitch [snap_x [expr {$tile_width + $tile_gap}]]
set tiles_end [expr {$tile_x0 + 7 * $tile_pitch + $tile_width}]
set pair_width [expr {2 * $grid_width + $pin_channel}]
set grid_x0 [snap_x [expr {$tiles_end + $east_gap}]]
set width [snap_x [expr {$grid_x0 + 3 * $pair_width + $east_margin}]]
set height [snap_y [expr {max($grid_base + $grid_height, $tile_y0 + $tile_height + $feeder_strip + $line_height) + $north_margin}]]
set grid_y0 [expr {floor(($height - $north_margin - $grid_height) / 0.048) * 0.048}]
set line_y0 [expr {floor(($height - $north_margin - $line_height) / 0.048) * 0.048}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $kit/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
puts [format "floorplan: tile %.3f x %.3f um, die %.3f x %.3f um" $tile_width $tile_height $width $height]

# Tiles, all R0
set x $tile_x0
foreach tile $tiles {
  place_macro -macro_name [$tile getName] -location [list $x $tile_y0] -orientation R0 -exact
  set x [expr {$x + $tile_pitch}]
}

# Memory pairs: the west one mirrored (MY) so that its pins, on the left edge of the macro, face the channel.
# Origins round so that no channel grows over its width and no two backs overlap.
proc place_pairs {memories x0 y0 width channel} {
  set x $x0
  foreach {west east} $memories {
    set x [snap_up_x $x]
    place_macro -macro_name [$west getName] -location [list $x $y0] -orientation MY -exact
    set x [snap_down_x [expr {$x + $width + $channel}]]
    place_macro -macro_name [$east getName] -location [list $x $y0] -orientation R0 -exact
    set x [expr {$x + $width}]
  }
}
place_pairs $grid_memories $grid_x0 $grid_y0 $grid_width $pin_channel
set line_x0 [snap_x [expr {$tile_x0 + $line_offset}]]
place_pairs $line_memories $line_x0 $line_y0 $line_width $pin_channel
foreach inst [concat $tiles $line_memories $grid_memories] {
  $inst setPlacementStatus FIRM
}

# Pins
# pt_in stands level with the first tile's west pass-through pins, pt_out level with the last tile's east ones.
# The input stream enters on the west edge beside the line memories, the output stream leaves on the east edge
# below the grid memories. Clock, reset and scan come from the north.
set pin_length 0.4
proc place_edge_pin {name edge y} {
  global width pin_length
  set y [expr {0.012 + round(($y - 0.012) / 0.048) * 0.048}]
  set x [expr {$edge eq "west" ? $pin_length / 2 : $width - $pin_length / 2}]
  place_pin -pin_name $name -layer M4 -location [list $x $y] -pin_size [list $pin_length 0.024]
}

proc pin_height {inst pin} {
  global dbu
  set box [[[$inst getMaster] findMTerm $pin] getBBox]
  expr {[lindex [$inst getLocation] 1] / double($dbu) + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}
}

set first [lindex $tiles 0]
set last [lindex $tiles end]
place_edge_pin pt_in_valid west [pin_height $first west_pt_valid]
place_edge_pin pt_out_valid east [pin_height $last east_pt_valid]
for {set bit 0} {$bit < 256} {incr bit} {
  place_edge_pin "pt_in_data\[$bit\]" west [pin_height $first "west_pt_data\[$bit\]"]
  place_edge_pin "pt_out_data\[$bit\]" east [pin_height $last "east_pt_data\[$bit\]"]
}

proc spread {names edge low high} {
  set step [expr {($high - $low) / [llength $names]}]
  set y [expr {$low + $step / 2}]
  foreach name $names {
    place_edge_pin $name $edge $y
    set y [expr {$y + $step}]
  }
}
# The input stream's handshake stands at the north end of its stretch, next to rst_n, which gates s_axis_tready.
set stream_in {}
set stream_out [list m_axis_tvalid m_axis_tready m_axis_tuser m_axis_tlast]
for {set bit 0} {$bit < 64} {incr bit} {
  lappend stream_in "s_axis_tdata\[$bit\]"
  lappend stream_out "m_axis_tdata\[$bit\]"
}
lappend stream_in s_axis_tlast s_axis_tuser s_axis_tvalid s_axis_tready
spread $stream_in west [expr {$line_y0 + 2.0}] [expr {$line_y0 + $line_height - 2.0}]
spread $stream_out east [expr {$tile_y0 + $tile_height / 3.0 + 4.0}] [expr {$grid_y0 - 4.0}]

set north {}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend north "scan_in\[$bit\]"
}
lappend north clk scan_en
for {set bit 0} {$bit < 8} {incr bit} {
  lappend north "scan_out\[$bit\]"
}
set line_end [expr {$line_x0 + 4 * (2 * $line_width + $pin_channel)}]
set x [expr {($line_end + $grid_x0) / 2 - [llength $north] / 2.0}]
proc place_north_pin {name x} {
  global height pin_length
  set track [expr {round(($x - 0.012) / 0.048)}]
  place_pin -pin_name $name -layer M5 -location [list [expr {0.012 + $track * 0.048}] [expr {$height - $pin_length / 2}]] \
    -pin_size [list 0.024 $pin_length]
}
foreach name $north {
  place_north_pin $name $x
  set x [expr {$x + 1.0}]
}

# rst_n at the west end of the north edge, beside the input stream, whose ready it gates in the first cycle of reset
place_north_pin rst_n [expr {$margin + 1.0}]

# Taps, with rows cut back around every hard block so that it keeps a halo free of cells
set halo 1.08
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# Scan flops and test enables
swap_scan_flops
join_scan_enables

save_stage floorplan
report_stage floorplan
