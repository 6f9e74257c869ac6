# Synthesis of one level: gatesyn tools/synth.tcl TOP OUT_DIR THREADS, with libraries and sources from the Makefile
lassign $argv top out threads
file mkdir $out
set_thread_count $threads

foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}

# Cells that the layout flow can't use or replaces: weak xp* sizes, scan and negative-edge flops (scan twins are
# swapped in after the floorplan), DFFHQx4 (no scan twin), latches and flops with asynchronous controls.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DFFASR* DHL* DLL*}

set boxes [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : ""}]
set options [list -top $top -include $::env(SYNTH_INCLUDE) -library_dir $::env(SYNTH_LIBRARY)]
foreach box $boxes {
  lappend options -blackbox $box
}
read_rtl {*}$options {*}$::env(SYNTH_SOURCES)

# Registers stay as written, for the sign-off RTL check and for eqcheck.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Clock gates for the enables, their test pins joined to scan_en after synthesis. The frame configuration of the
# input stream keeps its multiplexer: its enable comes straight from s_axis_tvalid, and its gate, drawn to the middle
# of the die by the configuration's loads and clocked ahead of the registers, missed by 170 ps after the tree.
#
# The tile: gates of any size of the library, up to 1,024 registers behind one. Without a limit the gates split each
# enable by drive alone (six or seven registers behind an ICGx1, about sixteen behind an ICGx4), and the clock tree
# then has a branch for every small gate. Over 1,024 the estimate takes the registers as driven by the gate itself (a
# tile with one gate for 4,800 registers came out 53 ps late at placement).
#
# The top: an ICGx1 for every six or seven registers, as in release 1.1. With the tile's setting the top placed at
# -58.5 ps (the solver's divider, against -14.4 in 1.1) and its large gates' enables missed by up to 82 ps after the
# tree, since a gate of hundreds of registers sits early in the tree, far from the logic of its enable.
if {$top eq "dpd_top"} {
  set_clock_gating -cells ICGx1_ASAP7_75t_L -except {u_stream_in.cfg_*}
} else {
  set_clock_gating -max_bits 1024 -except {u_stream_in.cfg_*}
}

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# SLVT counts 15% larger than its LVT twin, which keeps it to the late paths: the share fell from a third of the
# tile's cells to a fifth, for 0.9% more area.
set_layout_estimate -figures {leak_price 0.15}

synthesize -stages $out/stages

report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 10 > $out/paths.txt
write_netlist $out/$top.v
write_register_record $out/registers.tsv
