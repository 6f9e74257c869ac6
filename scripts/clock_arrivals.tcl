# Clock arrival at every register and macro clock pin of a layout, at SS, FF and TT, on the extracted wires of SPEF
# (placement estimates without it). Writes RESULTS/DESIGN.clock.tsv: corner, pin, kind (register, memory or block)
# and arrival in ps, midway between early and late, counted from the clock port.
source $::env(FLOW_DIR)/common.tcl
set corners {ss ff tt}
load_design $corners built
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
}

proc arrival {scene pin} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "clock_arrivals: no rising arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

set out [open $results/$design.clock.tsv w]
puts $out "corner\tpin\tkind\tarrival_ps"
foreach scene $corners {
  set origin [arrival $scene [get_ports clk]]
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set cell [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]
    if {[string match ICG* $cell] || [string match fakeram* $cell] || $cell eq "dpd_tile"} continue
    puts $out [format "%s\t%s\t%s\t%.3f" $scene [get_full_name $pin] register [expr {[arrival $scene $pin] - $origin}]]
  }
  foreach pin [get_pins -quiet -hierarchical */clk] {
    set cell [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]
    if {[string match fakeram* $cell]} {
      set kind memory
    } elseif {$cell eq "dpd_tile"} {
      set kind block
    } else {
      continue
    }
    puts $out [format "%s\t%s\t%s\t%.3f" $scene [get_full_name $pin] $kind [expr {[arrival $scene $pin] - $origin}]]
  }
}
close $out
puts "clock_arrivals: wrote $results/$design.clock.tsv"
