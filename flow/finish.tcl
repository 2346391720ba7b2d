# Final stage: supply connections, the final database, netlist, parasitics and GDS

source flow/load.tcl

# Slow and fast corners
source flow/scenes.tcl

# The routed database, or the post-route ECO's where the block has that stage
read_db [expr {[info exists ::env(ROUTED_DB)] ? $::env(ROUTED_DB) : "$build/5_route.odb"}]

# Supply connections of every cell, decap and fill included
check_placement -verbose
global_connect

# Database, DEF and netlist
# The DEF is written before extraction, which drops the router's patches.
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v

# GDS
# KLayout reads the DEF with the kit's layer map and replaces each cell by its
# GDS. Its technology file names the LEFs by absolute path, because relative
# ones count from the DEF's folder and a missed LEF loses the vias with only
# a warning.
set klayout_tech $::env(PDK_ROOT)/sky130A/libs.tech/klayout/tech
set lef_entries {}
foreach lef [concat [list $kit/techlef/sky130_fd_sc_hd__nom.tlef $kit/lef/sky130_fd_sc_hd.lef] $macro_lefs] {
  append lef_entries "<lef-files>[file normalize $lef]</lef-files>"
}
set channel [open $klayout_tech/sky130A.lyt r]
set technology [read $channel]
close $channel
regsub {<lef-files>[^<]*</lef-files>} $technology $lef_entries technology
set stream_tech $build/objects/stream.lyt
file mkdir [file dirname $stream_tech]
set channel [open $stream_tech w]
puts -nonewline $channel $technology
close $channel

set stream_gds [list $kit/gds/sky130_fd_sc_hd.gds]
if {[info exists macro_gds]} {
  lappend stream_gds {*}$macro_gds
}
exec klayout -zz \
  -rd design_name=$top_module \
  -rd in_def=$build/6_final.def \
  -rd in_files=[join $stream_gds " "] \
  -rd seal_file= \
  -rd out_file=$build/6_final.gds \
  -rd tech_file=$stream_tech \
  -rd layer_map=$klayout_tech/sky130A.map \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

# Parasitics at each corner's RC: maximum at the slow corner, nominal at
# the typical one, minimum at the fast one, from the final database by
# flow/extract.tcl in a session of its own, as in the post-route ECO
exec env EXTRACT_DB=$build/6_final.odb EXTRACT_PREFIX=$build/6_final \
  EXTRACT_CORNERS=[list ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min] \
  openroad -no_init -exit flow/extract.tcl > $build/reports/6_final_extract.log 2>@1
foreach scene $scenes {
  read_spef -corner $scene $build/6_final_[dict get $scene_corner $scene].spef
}

# Timing with extracted parasitics
set ::clock_tree_built 1
read_mode_constraints
foreach scene $scenes {
  report_checks -path_delay max -scenes $scene -group_path_count 5 -fields {slew cap fanout} \
    -digits 3 > $build/reports/6_final_setup_$scene.rpt
  report_checks -path_delay min -scenes $scene -group_path_count 5 -fields {slew cap fanout} \
    -digits 3 > $build/reports/6_final_hold_$scene.rpt
  report_clock_latency -scenes $scene -digits 3 > $build/reports/6_final_latency_$scene.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/6_final_electrical.rpt

set block_db [ord::get_db_block]
set dbu [$block_db getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set kinds {}
foreach inst [$block_db getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  dict incr kinds $type
  if {$type ni {CORE_WELLTAP CORE_SPACER} && ![$master isBlock]} {
    incr cells
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
}
set report [open $build/reports/6_final.rpt w]
foreach scene $scenes {
  set scene_object [sta::find_scene $scene]
  puts $report [format "%s setup_wns_ns %.3f" $scene [sta::time_sta_ui [sta::worst_slack_scene $scene_object max]]]
  puts $report [format "%s setup_tns_ns %.3f" $scene [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene_object max]]]
  puts $report [format "%s hold_wns_ns %.3f" $scene [sta::time_sta_ui [sta::worst_slack_scene $scene_object min]]]
  puts $report [format "%s hold_tns_ns %.3f" $scene [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene_object min]]]
}
dict for {type count} $kinds {
  puts $report "instances_$type $count"
}
puts $report "cells $cells"
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report "seconds [stage_seconds]"
close $report
