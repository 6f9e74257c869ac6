# Tile floorplan: die, rows, tracks, pins, taps and scan flops
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/scan.tcl
load_design

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# Cell area with every flop counted as its scan twin, which it becomes below
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} [$master getName] -> size vt]} {
    set master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  }
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Die
# The die is release 1.0's outline (DIE, width and height in um), which the top's floorplan and the neighbour
# tiles assume. It was sized for the cells at the starting utilisation and aspect height over width, on a grid of
# 0.432 um steps wide (8 sites, 9 M5 tracks) and 2.16 um steps tall (8 rows, 45 M4 tracks), so that tiles placed on
# that grid in the top keep their pins on the top's tracks. A netlist that no longer fits at that utilisation stops
# here.
set utilisation [expr {$::env(UTILISATION) / 100.0}]
set margin 1.08
lassign $::env(DIE) width height
set core [expr {($width - 2 * $margin) * ($height - 2 * $margin)}]
if {$area > $utilisation * $core} {
  error [format "floorplan: cells of %.1f um2 fill %.1f%% of the core, over the planned %.0f%%" $area \
    [expr {100 * $area / $core}] $::env(UTILISATION)]
}
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $kit/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
puts [format "floorplan: cells %.1f um2, die %.3f x %.3f um, %.1f%% of the core" $area $width $height \
  [expr {100 * $area / $core}]]

# Pins
# Every west input stands at the height of the east output that it feeds at the neighbour, so neighbour nets are
# straight wires across the gap. From the south: the pass-through bus in the lower stretch, then the ports that the
# top reads from the last tile (best records, centre rows and flags of the left stream) up to TOP_READ_HEIGHT, and
# the rest of the datapath above. Scan ports spread over the height with one chain per band.
set column 50
set centre_row 2
set pixel 10
set record 68
set flags 5
set lanes [expr {[llength [lsearch -all -glob [lmap port [$block getBTerms] { $port getName }] {west_best\[*}]] / $record}]
puts "floorplan: $lanes lanes"

set passing [list west_pt_valid]
for {set bit 0} {$bit < 256} {incr bit} {
  lappend passing "west_pt_data\[$bit\]"
}

set read_by_top {}
set upper {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  for {set bit 0} {$bit < $record} {incr bit} {
    lappend read_by_top "west_best\[[expr {$lane * $record + $bit}]\]"
  }
  for {set bit 0} {$bit < $column} {incr bit} {
    set index [expr {$lane * $column + $bit}]
    if {$bit / $pixel == $centre_row} {
      lappend read_by_top "west_left_col\[$index\]"
    } else {
      lappend upper "west_left_col\[$index\]"
    }
  }
  for {set bit 0} {$bit < $flags} {incr bit} {
    lappend read_by_top "west_left_flags\[[expr {$lane * $flags + $bit}]\]"
  }
  for {set bit 0} {$bit < $column} {incr bit} {
    lappend upper "west_right_col\[[expr {$lane * $column + $bit}]\]"
  }
  for {set bit 0} {$bit < $flags} {incr bit} {
    lappend upper "west_right_flags\[[expr {$lane * $flags + $bit}]\]"
  }
}

# Targets {name y}: each group evenly over its stretch of the edge, scan ports at the middle of their bands. The
# pass-through takes the lower third, or less where the ports that the top reads would not fit under
# TOP_READ_HEIGHT at three tracks apart (three lanes need 36 um there).
set pitch 0.048
set offset 0.012
set spacing 3
set edge_margin 1.0
set top_read $::env(TOP_READ_HEIGHT)
set split [expr {min($height / 3.0, $top_read - ([llength $read_by_top] + 2) * $spacing * $pitch)}]
set targets {}
foreach {group low high} [list $passing $edge_margin $split $read_by_top $split $top_read \
                              $upper $top_read [expr {$height - $edge_margin}]] {
  set step [expr {($high - $low) / [llength $group]}]
  set y [expr {$low + $step / 2}]
  foreach name $group {
    lappend targets [list $name $y]
    set y [expr {$y + $step}]
  }
}
set chains 8
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend targets [list "scan_in\[$chain\]" [expr {($chain + 0.5) * $height / $chains}]]
}

# Tracks: each pin takes the first M4 track at or above its target and at least three tracks above the pin below
set last -100
set placed {}
foreach entry [lsort -real -index 1 $targets] {
  lassign $entry name y
  set track [expr {max(int(ceil(($y - $offset) / $pitch)), $last + $spacing)}]
  set last $track
  set y [expr {$offset + $track * $pitch}]
  if {$y > $height - 0.5} {
    error "floorplan: the west edge is full at $name"
  }
  lappend placed [list $name $y]
}

set pin_length 0.4
foreach entry $placed {
  lassign $entry name y
  set partner [string map {west_ east_ scan_in scan_out} $name]
  place_pin -pin_name $name -layer M4 -location [list [expr {$pin_length / 2}] $y] -pin_size [list $pin_length 0.024]
  place_pin -pin_name $partner -layer M4 -location [list [expr {$width - $pin_length / 2}] $y] \
    -pin_size [list $pin_length 0.024]
}

# Clock, reset and enables on the north edge, near the middle, on M3
set x [expr {$width / 2 - 1.5}]
foreach name {clk rst_n pipe_en scan_en} {
  set track [expr {round(($x - 0.009) / 0.036)}]
  place_pin -pin_name $name -layer M3 -location [list [expr {0.009 + $track * 0.036}] [expr {$height - $pin_length / 2}]] \
    -pin_size [list 0.018 $pin_length]
  set x [expr {$x + 1.0}]
}

# Taps
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# Scan flops and test enables
swap_scan_flops
join_scan_enables

save_stage floorplan
report_stage floorplan
