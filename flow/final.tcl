# Final layout: extraction, timing on the extracted wires, last repair where it misses, hand-off files
source $::env(FLOW_DIR)/common.tcl
load_design {ss ff} built

set spef $results/$design.final.spef
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $spef
read_spef $spef

# Repair on the extracted wires only where setup or hold still fails; each round routes and extracts again.
if {[sta::worst_slack -max] < 0 || [sta::worst_slack -min] < 0} {
  with_repair_buffers {
    repair_routed_timing -setup_margin 0 -hold_margin 0 -extract_args [list -ext_model_file $kit/rcx_patterns.rules] \
      -route_args [list -droute_end_iter $::env(ROUTE_ITERATIONS)]
  }
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}

# The router's own check, wiring and placement
detailed_route -check_only -output_drc $results/$design.final_drc.rpt
check_wiring
check_placement
set antennas [check_antennas -report_file $results/$design.final_antenna.rpt]
puts "final: $antennas antenna violations"

write_db $results/$design.final.odb
write_def $results/$design.final.def
write_verilog -remove_cells $::env(FILL_CELLS) $results/$design.final.v
write_sdc $results/$design.final.sdc
report_stage final
