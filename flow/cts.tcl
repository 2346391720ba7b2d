# Clock tree stage: the block's tree, then timing repair at the slow and fast corners

source flow/load.tcl

# Slow and fast corners
source flow/scenes.tcl

read_db $build/3_place.odb

source $wire_rc
read_mode_constraints

# Clock nets keep to met3 and above, whose resistance is a sixth of met1's
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock met3-$max_routing_layer
set_dont_use [get_lib_cells $dont_use_cells]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Clock tree
# The block's clock.tcl builds the tree and may adjust its leaves.
source flow/$block/clock.tcl

# Port budgets against the built tree
# The SDC is read again once the tree exists, so that at_mean_arrival gives
# each port delay its reference pin at the registers' mean arrival.
set ::clock_tree_built 1
read_mode_constraints
estimate_parasitics -placement

# Setup and hold repair
# The margin covers the step from placement parasitics to extraction.
set hold_margin 0.10
repair_timing -setup -hold -hold_margin $hold_margin -repair_tns 100
detailed_placement
check_placement -verbose
global_connect

write_db $build/4_cts.odb

# Reports
estimate_parasitics -placement
foreach scene $scenes {
  report_clock_latency -scenes $scene -digits 3 > $build/reports/4_cts_latency_$scene.rpt
  report_checks -path_delay max -scenes $scene -group_path_count 5 -fields {slew cap fanout} \
    -digits 3 > $build/reports/4_cts_setup_$scene.rpt
  report_checks -path_delay min -scenes $scene -group_path_count 5 -fields {slew cap fanout} \
    -digits 3 > $build/reports/4_cts_hold_$scene.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/4_cts_electrical.rpt

set block_db [ord::get_db_block]
set dbu [$block_db getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set clock_buffers 0
set hold_buffers 0
foreach inst [$block_db getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE_WELLTAP" && ![$master isBlock]} {
    incr cells
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
  if {[string match "*__clkbuf_*" [$master getName]]} {
    incr clock_buffers
  }
  if {[string match "hold*" [$inst getName]]} {
    incr hold_buffers
  }
}
set report [open $build/reports/4_cts.rpt w]
foreach scene $scenes {
  set scene_object [sta::find_scene $scene]
  puts $report [format "%s setup_wns_ns %.3f" $scene [sta::time_sta_ui [sta::worst_slack_scene $scene_object max]]]
  puts $report [format "%s setup_tns_ns %.3f" $scene [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene_object max]]]
  puts $report [format "%s hold_wns_ns %.3f" $scene [sta::time_sta_ui [sta::worst_slack_scene $scene_object min]]]
  puts $report [format "%s hold_tns_ns %.3f" $scene [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene_object min]]]
}
puts $report "clock_buffers $clock_buffers"
puts $report "hold_buffers $hold_buffers"
puts $report "cells $cells"
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "utilization_pct %.2f" [expr {100.0 * [rsz::utilization]}]]
puts $report "seconds [stage_seconds]"
close $report
