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

# Clock gates of the library for the enables, their test pins joined to scan_en after synthesis. Without a limit
# the gates split each enable by drive alone (six or seven registers behind an ICGx1, about sixteen behind an
# ICGx4), and the clock tree then has a branch for every small gate. Up to 1,024 registers share one gate, behind
# which the layout builds a tree; over that, the estimate takes the registers as driven by the gate itself (a tile
# with one gate for 4,800 registers came out 53 ps late at placement). The frame configuration of the input stream
# keeps its multiplexer: its enable comes straight from s_axis_tvalid, and its gate, drawn to the middle of the die by
# the configuration's loads and clocked ahead of the registers, missed by 170 ps after the tree.
set_clock_gating -max_bits 1024 -except {u_stream_in.cfg_*}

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
