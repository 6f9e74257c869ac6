# Placement: scan chains in the order of the first placement, then timing-driven placement, repair and
# legalisation
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/scan.tcl
load_design

set density $::env(PLACE_DENSITY)
set seed $::env(PLACE_SEED)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Scan chains by the first placement, spare flops included
stitch_chains 8 2.0

# LVT port buffers, which have time enough, then placement for timing with ideal clocks
buffer_ports -buffer_cell BUFx3_ASAP7_75t_L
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
