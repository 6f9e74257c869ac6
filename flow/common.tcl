# Libraries, design and timing set-up for every layout stage
set kit $::env(KIT)
set design $::env(DESIGN)
set results $::env(RESULTS)
file mkdir $results
set_thread_count $::env(THREADS)

proc read_views {corners} {
  foreach corner $corners {
    foreach lib $::env([string toupper $corner]_LIBS) {
      read_liberty -corner $corner $lib
    }
  }
}

proc read_physical {} {
  global kit
  read_lef $kit/lef/asap7_tech_1x_201209.lef
  foreach vt {L SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
}

# Design from the netlist (first layout stage) or from the database of the stage before. Behind a built tree the
# SDC is read with the clocks propagated and placement estimates in place, so that the port budgets count from the
# registers' mean clock arrival.
proc load_design {{corners {ss ff}} {tree ideal}} {
  global design kit
  define_corners {*}$corners
  if {[info exists ::env(STAGE_IN)]} {
    read_db $::env(STAGE_IN)
    read_views $corners
    set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
  } else {
    read_physical
    read_views $corners
    read_verilog $::env(NETLIST)
    link_design $design
  }
  source $kit/setRC.tcl
  if {$tree eq "built"} {
    clock_wires
    estimate_parasitics -placement
    set ::clock_tree_built 1
  }
  read_sdc $::env(SDC)
  # Buffers and inverters for repair and clock trees come from LVT, which keeps the SLVT share under its limit.
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASR* DHL* DLL*
    BUF*_ASAP7_75t_SL INV*_ASAP7_75t_SL}
}

# Clock wires are estimated on the layer of the tree's trunks, not at the platform's average of all layers.
proc clock_wires {} {
  set_wire_rc -clock -layer $::env(CLOCK_RC_LAYER)
}

# SLVT buffers and inverters for setup repair behind the tree, where the build frees them (SLVT_REPAIR_BUFFERS): at
# 714 ps the top's inputs from m_axis_tready reached their registers through four LVT buffers and missed by 34 ps,
# while the top's cells were only 7.6% SLVT against the cap of 35%.
proc with_repair_buffers {script} {
  set free [expr {[info exists ::env(SLVT_REPAIR_BUFFERS)] && $::env(SLVT_REPAIR_BUFFERS)}]
  if {$free} {
    unset_dont_use {BUF*_ASAP7_75t_SL INV*_ASAP7_75t_SL}
  }
  uplevel 1 $script
  if {$free} {
    set_dont_use {BUF*_ASAP7_75t_SL INV*_ASAP7_75t_SL}
  }
}

# Hold repair. The delay cells, barred elsewhere with the other weak sizes, give a hold buffer's delay at about a
# third of its area, so they are free for this step alone. It leaves HOLD_SETUP_FLOOR of setup slack on the paths it
# pads.
proc repair_hold {} {
  unset_dont_use {HB*xp67_ASAP7_75t_L}
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(HOLD_SETUP_FLOOR)
  set_dont_use {HB*xp67_ASAP7_75t_L}
}

# Database, DEF and netlist of a finished stage
proc save_stage {stage} {
  global design results
  write_db $results/$design.$stage.odb
  write_def $results/$design.$stage.def
  write_verilog $results/$design.$stage.v
}

# Area, cells, setup slack at SS and, behind the tree, hold slack at both corners, clock skew and latency
proc report_stage {stage} {
  global design results
  set report $results/$design.$stage.rpt
  file delete $report
  tee -append -file $report {report_design_area}
  tee -append -file $report {report_cell_usage -verbose}
  tee -append -file $report {report_wns -digits 1}
  tee -append -file $report {report_tns -digits 1}
  tee -append -file $report {report_checks -path_delay max -scenes ss -group_path_count 10 -format end}
  tee -append -file $report {report_checks -path_delay max -scenes ss -fields {fanout capacitance slew} -digits 1}
  tee -append -file $report [list report_checks -path_delay max -scenes ss -from [all_inputs -no_clocks] -format end]
  tee -append -file $report [list report_checks -path_delay max -scenes ss -to [all_outputs] -format end]
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    tee -append -file $report {report_wns -min -digits 1}
    tee -append -file $report {report_tns -min -digits 1}
    foreach scene {ss ff} {
      tee -append -file $report [list report_checks -path_delay min -scenes $scene -group_path_count 10 -format end]
    }
    tee -append -file $report {report_checks -path_delay min -scenes ff -fields {fanout capacitance slew} -digits 1}
    tee -append -file $report {report_clock_skew -digits 1}
    tee -append -file $report {report_clock_latency -digits 1}
    tee -append -file $report {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  }
}
