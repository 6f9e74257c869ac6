# Placement: fences, a first placement that orders the scan chains, then timing-driven placement, repair and
# legalisation. The spare cells come after it, into the space it leaves.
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

# Scan chains by the first placement
global_placement -skip_io -density $density -random_seed $seed
stitch_chains 8 2.0

# LVT port buffers, which have time enough, then placement for timing with ideal clocks
buffer_ports -buffer_cell BUFx3_ASAP7_75t_L

# Setup repair may fold a port's buffer into the logic behind it, as it did at m_axis_tready at 714 ps, and every
# port that switches must meet a buffer. Where the build asks for it (HOLD_PORT_NETS), the nets between the ports
# and their buffers are held, while the buffers themselves can still be sized.
if {[info exists ::env(HOLD_PORT_NETS)] && $::env(HOLD_PORT_NETS)} {
  set_dont_touch [get_nets -of_objects [concat [all_inputs -no_clocks] [all_outputs]]]
}
global_placement -timing_driven -density $density -random_seed $seed

# Slew, load and fan-out repair, which also builds the scan_en tree, then setup repair against ideal clocks, so
# that the placed slack can judge the placement
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
detailed_placement
check_placement
estimate_parasitics -placement

save_stage place
report_stage place
