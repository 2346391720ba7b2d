# ECO step 6: repair on the routed ECO's own extraction, then only the nets that repair changed routed again

source flow/load.tcl
source flow/scenes.tcl
set stage_db $build/5_route.odb
source flow/routed_setup.tcl
source flow/grt_layers.tcl
source flow/fill.tcl
source flow/acq_top_eco1/eco_procs.tcl

# Extraction in a session of its own, because it rewrites the wires it reads
file mkdir $build/objects
set prefix $build/objects/5_1_repair
exec env EXTRACT_DB=$stage_db EXTRACT_PREFIX=$prefix \
  EXTRACT_CORNERS=[list $slow_corner max $fast_corner min] \
  openroad -no_init -exit flow/extract.tcl > $build/reports/5_1_repair_extract.log 2>@1
foreach scene $scenes {
  read_spef -corner $scene ${prefix}_[dict get $scene_corner $scene].spef
}
set before [eco_figures]
report_checks -path_delay max -scenes $slow_corner -group_path_count 5 -fields {slew cap fanout} \
  -digits 3 > $build/reports/5_1_repair_setup_before.rpt
report_checks -path_delay min -scenes $fast_corner -group_path_count 5 -fields {slew cap fanout} \
  -digits 3 > $build/reports/5_1_repair_hold_before.rpt
report_check_types -max_slew -max_capacitance -violators > $build/reports/5_1_repair_electrical_before.rpt

set signatures_before [net_signatures]
set masters_before {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
global_route
global_route -start_incremental

# Repair with the margins of the top's own post-route ECO
with_free_constants {
  repair_design -slew_margin 20 -cap_margin 20
}
repair_timing -setup -hold -setup_margin 0.05 -hold_margin 0.05 -repair_tns 100 \
  -skip_buffer_removal -skip_buffering -skip_gate_cloning

# New and resized cells legalized, the others locked
set changed_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    lappend changed_cells $inst
  }
}
set removed_fill 0
if {[llength $changed_cells]} {
  lassign [legalize_with_room $changed_cells] removed_fill fill_reach_um
}

# Routing again for the nets whose pins changed or moved
set rerouted [remove_changed_wires $signatures_before]
global_route -end_incremental -congestion_report_file $build/reports/5_1_repair_congestion.rpt
fill_free_sites
set route_arguments [list -output_drc $build/reports/5_1_repair_drc.rpt -verbose 1]
route_eco
set antenna_rounds [antenna_rounds route_eco]
lassign [routed_violations $build/reports/5_1_repair_antennas.rpt] route_violations antenna_violations
write_db $build/5_1_repair.odb

set report [open $build/reports/5_1_repair.rpt w]
dict for {name value} $before {
  puts $report "before_$name $value"
}
puts $report "cells_changed [llength $changed_cells]"
puts $report "fill_removed $removed_fill"
puts $report "nets_rerouted $rerouted"
puts $report "antenna_rounds $antenna_rounds"
puts $report "route_violations $route_violations"
puts $report "antenna_violations $antenna_violations"
puts $report [format "used_area_um2 %.1f" [used_area_um2]]
puts $report [format "utilization_pct %.4f" [expr {100.0 * [used_area_um2] / [core_area_um2]}]]
puts $report "seconds [stage_seconds]"
close $report
