# Cells of the worst setup path of a placed layout, one name a line, for flow/picture_spares.tcl
source $::env(FLOW_DIR)/common.tcl
load_design
estimate_parasitics -placement

set path [lindex [find_timing_paths -path_delay max -group_path_count 1] 0]
set cells {}
foreach pin [[$path path] pins] {
  set inst [$pin instance]
  if {$inst ne "NULL"} {
    lappend cells [get_full_name $inst]
  }
}
set file [open $::env(PATH_CELLS) w]
puts $file [join [lsort -unique $cells] \n]
close $file
puts [format "worst path: %.2f ps at %s" [expr {[$path slack] * 1e12}] [get_full_name [$path pin]]]
