# Clock tree, then setup and hold repair against it
source $::env(FLOW_DIR)/common.tcl
load_design

# Tree
# Each memory is clocked through the clock gate in its wrapper. The tree builder traces through the gate, gives the
# gated net a leaf buffer of its own and balances the memory with the registers, so the gate's delay comes out of the
# memory's branch, as scripts/clock_arrivals.tcl shows. The tiles' clock pins count with the insertion delay of their
# timing views.
# With CTS_USEFUL_SKEW the builder may skew registers by up to that much where a data path gains: at 714 ps the
# top's subpixel dividers missed by 16 ps with their capture registers clocked 64 ps before their launch registers.
clock_wires
set tree_options {}
if {[info exists ::env(CTS_USEFUL_SKEW)] && $::env(CTS_USEFUL_SKEW) > 0} {
  lappend tree_options -useful_skew $::env(CTS_USEFUL_SKEW)
}
clock_tree_synthesis -max_skew $::env(CTS_SKEW) -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) {*}$tree_options

# Timing against the tree: port budgets now count from the mean clock arrival at the registers
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

repair_design
with_repair_buffers {repair_timing -setup -setup_margin $::env(SETUP_MARGIN)}
repair_hold
detailed_placement
check_placement
estimate_parasitics -placement

save_stage cts
report_stage cts
