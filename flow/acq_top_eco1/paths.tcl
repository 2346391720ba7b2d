# Worst setup and hold paths through the ECO's new cells on the final database, for the run record
#
# The final stage's own parasitics, the sign-off modes' SDCs and the slow and
# fast scenes of the functional mode; the new cells are those that the patch
# step listed. Writes reports/6_final_eco_paths.rpt.

source flow/load.tcl
source flow/scenes.tcl
set stage_db $build/6_final.odb
source flow/routed_setup.tcl
foreach scene $scenes {
  read_spef -corner $scene $build/6_final_[dict get $scene_corner $scene].spef
}

set new_cells {}
set channel [open $build/reports/3_patch_added.txt r]
foreach line [split [string trim [read $channel]] "\n"] {
  lappend new_cells [get_cells [string range $line 0 [string first " " $line]-1]]
}
close $channel
if {[llength $new_cells] == 0} {
  error "no new cells listed"
}

set report $build/reports/6_final_eco_paths.rpt
report_checks -path_delay max -scenes $slow_corner -through $new_cells -fields {slew cap fanout} \
  -digits 3 > $report
report_checks -path_delay min -scenes $fast_corner -through $new_cells -fields {slew cap fanout} \
  -digits 3 >> $report
