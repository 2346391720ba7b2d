# Placement stage: scan chains, timing-driven global placement, repair, legal placement

source flow/load.tcl

source flow/scenes.tcl

read_db $build/2_floorplan.odb
source $wire_rc
read_mode_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_routing_layer-$max_routing_layer
set_dont_use [get_lib_cells $dont_use_cells]

# Macros inside the core, on the grid and apart
set block_db [ord::get_db_block]
set core [$block_db getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block_db getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    error "macro [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro [$inst getName] lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "macro [$inst getName] is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# Tie cells off the cells beside them, or npc.2 fails
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Synthesis buffers go, so that wide nets show their whole fanout below
remove_buffers

# A first placement for wire length alone orders the scan chains
global_placement -density $place_density
source flow/scan.tcl

# Buffer trees by location for scan_en, the reset and other wide nets. Left
# to repair_design, such a net became a string of 8 to 12 buffers along its
# Steiner tree, 5 to 7 ns deep.
source flow/fanout.tcl

# Every endpoint constrained, now that the chains are stitched
utl::redirectStringBegin
check_setup -verbose
set setup_issues [utl::redirectStringEnd]
if {[string trim $setup_issues] ne ""} {
  puts $setup_issues
  error "check_setup found unconstrained or unclocked paths"
}

# Timing-driven placement from the start. It keeps none of the repairs that
# it tries on the way, which would string the trees above into chains again.
global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0

# Port buffers and electrical repair
estimate_parasitics -placement
with_free_constants {
  buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_2
  repair_design -slew_margin 10 -cap_margin 10
}
repair_timing -setup

# Legal placement
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose
global_connect

# Every supply pin on its net
set unconnected {}
foreach inst [$block_db getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unconnected [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {[llength $unconnected]} {
  error "[llength $unconnected] supply pins are unconnected, such as [lrange $unconnected 0 9]"
}

write_db $build/3_place.odb

# Timing at the slow corner
estimate_parasitics -placement
group_path -name inputs -from [all_inputs]
group_path -name outputs -to [all_outputs]
foreach scene $scenes {
  report_checks -path_delay max -scenes $scene -group_path_count 5 -fields {slew cap fanout} -digits 3 \
    > $build/reports/3_place_setup_$scene.rpt
  report_checks -path_delay min -scenes $scene -group_path_count 5 -digits 3 > $build/reports/3_place_hold_$scene.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/3_place_electrical.rpt

set cells 0
set cell_area 0.0
set dbu [$block_db getDbUnitsPerMicron]
foreach inst [$block_db getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE_WELLTAP" && ![$master isBlock]} {
    incr cells
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
}
set report [open $build/reports/3_place.rpt w]
foreach scene $scenes {
  set scene_object [sta::find_scene $scene]
  puts $report [format "%s setup_wns_ns %.3f" $scene [sta::time_sta_ui [sta::worst_slack_scene $scene_object max]]]
  puts $report [format "%s setup_tns_ns %.3f" $scene [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene_object max]]]
  puts $report [format "%s hold_wns_ns %.3f" $scene [sta::time_sta_ui [sta::worst_slack_scene $scene_object min]]]
  puts $report [format "%s hold_tns_ns %.3f" $scene [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene_object min]]]
}
puts $report "cells $cells"
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "utilization_pct %.2f" [expr {100.0 * [rsz::utilization]}]]
puts $report "seconds [stage_seconds]"
close $report
