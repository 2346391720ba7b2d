# Routing stage: global route, repair on its parasitics, antennas, decap, detailed route

source flow/load.tcl

# Slow and fast corners
source flow/scenes.tcl

set stage_db $build/4_cts.odb
source flow/routed_setup.tcl

# Global route
source flow/grt_layers.tcl
pin_access
utl::teeStringBegin
global_route -congestion_report_file $build/reports/5_route_congestion.rpt -verbose
set route_log [utl::teeStringEnd]
regexp {\nTotal\s+(\d+)\s+(\d+)\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $route_log -> resources demand overflow
set cells_before_repair [llength [[ord::get_db_block] getInsts]]

# Repair on global route parasitics, then the block's own changes where it
# has any
# After extraction a 144 um net came out 15% slower than its global route
# estimate, so slew and capacitance keep a 20% margin here.
set hold_margin 0.10
estimate_parasitics -global_routing
# A block may balance its clock tree again on these parasitics first
if {[file exists flow/$block/clock_route.tcl]} {
  source flow/$block/clock_route.tcl
}
with_free_constants {
  repair_design -slew_margin 20 -cap_margin 20
}
repair_timing -setup -hold -hold_margin $hold_margin -repair_tns 100
if {[file exists flow/$block/eco.tcl]} {
  source flow/$block/eco.tcl
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_route_congestion_repair.rpt

# Timing on global route parasitics, for the stage report
estimate_parasitics -global_routing
set global_route_slack {}
foreach scene $scenes {
  set scene_object [sta::find_scene $scene]
  foreach {side kind} {max setup min hold} {
    dict set global_route_slack $scene ${kind}_wns_ns [sta::time_sta_ui [sta::worst_slack_scene $scene_object $side]]
    dict set global_route_slack $scene ${kind}_tns_ns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene_object $side]]
  }
}

# A floorplan study stops here, with the global routes' figures
if {[info exists ::env(ROUTE_STOP)] && $::env(ROUTE_STOP) eq "global"} {
  source flow/global_figures.tcl
  exit
}

# Antennas on the global routes
# A block may keep this round to jumpers and leave the diodes to the rounds
# after detailed routing, where they go on the nets that still need them.
if {[info exists antenna_jumpers_only] && $antenna_jumpers_only} {
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30 -jumper_only
} else {
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
}
check_placement -verbose

# Decap and fill in the free sites, before detailed routing
source flow/fill.tcl
fill_free_sites

# Detailed route
set route_arguments [list -output_drc $build/reports/5_route_drc.rpt -verbose 1]
detailed_route {*}$route_arguments

# Antennas left after detailed routing
set antenna_rounds [antenna_rounds {detailed_route {*}$route_arguments}]
lassign [routed_violations $build/reports/5_route_antennas.rpt] route_violations antenna_violations
write_db $build/5_route.odb

# Report
set block_db [ord::get_db_block]
set dbu [$block_db getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set diodes 0
foreach inst [$block_db getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE_WELLTAP CORE_SPACER} && ![$master isBlock]} {
    incr cells
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
  if {[$master getType] eq "CORE_ANTENNACELL"} {
    incr diodes
  }
}
set report [open $build/reports/5_route.rpt w]
puts $report "global_route_resources $resources"
puts $report "global_route_demand $demand"
puts $report "global_route_overflow $overflow"
dict for {scene figures} $global_route_slack {
  dict for {name value} $figures {
    puts $report [format "%s global_route_%s %.3f" $scene $name $value]
  }
}
puts $report "antenna_rounds $antenna_rounds"
puts $report "antenna_diodes $diodes"
puts $report "route_violations $route_violations"
puts $report "antenna_violations $antenna_violations"
puts $report "cells $cells"
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report "seconds [stage_seconds]"
close $report
