# Global route with a last timing repair, detailed route, antenna check and fill
source $::env(FLOW_DIR)/common.tcl
load_design {ss ff} built

# Global route
# The lower layers lose a larger share of their capacity to pin access and the rails, so they are derated most.
foreach {layer share} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_report_file $results/$design.congestion.rpt -verbose
estimate_parasitics -global_routing
tee -file $results/$design.global.rpt {report_wns -digits 1}
tee -append -file $results/$design.global.rpt {report_tns -digits 1}
tee -append -file $results/$design.global.rpt {report_wns -min -digits 1}
tee -append -file $results/$design.global.rpt {report_tns -min -digits 1}

# Repair on the global routes, which then follow the changed cells
global_route -start_incremental
repair_design
with_repair_buffers {repair_timing -setup -setup_margin $::env(SETUP_MARGIN)}
repair_hold
detailed_placement
check_placement
global_route -end_incremental
estimate_parasitics -global_routing
tee -append -file $results/$design.global.rpt {report_wns -digits 1}
tee -append -file $results/$design.global.rpt {report_tns -digits 1}
tee -append -file $results/$design.global.rpt {report_wns -min -digits 1}
tee -append -file $results/$design.global.rpt {report_tns -min -digits 1}

# Detailed route
detailed_route -output_drc $results/$design.route_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
set antennas [check_antennas -report_file $results/$design.antenna.rpt]
puts "route: $antennas antenna violations"

# Fill: every gap of every row, decaps where they fit
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

save_stage route
