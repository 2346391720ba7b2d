# Figures of a design on its global routes, for a floorplan study: overflow
# and layer usage, wire length, slack in every scene, the cells that repair
# added, and each clock net's routed length against its pins' spread

utl::teeStringBegin
global_route -start_incremental
global_route -end_incremental -verbose
set final_log [utl::teeStringEnd]
set layer_usage {}
foreach line [split $final_log "\n"] {
  if {[regexp {^(met\d)\s+(\d+)\s+(\d+)\s+([0-9.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line -> layer capacity used usage max_h max_v total]} {
    dict set layer_usage $layer [list $usage $total]
  }
}
if {![regexp {Total wirelength: (\d+) um} $final_log -> wire_length]} {
  error "no total wire length in the global router's log"
}
if {![dict size $layer_usage]} {
  error "no congestion table in the global router's log"
}

# Worst global routing cell, from the congestion heat map
# The heat map has data only in a session with the GUI, so a study runs
# this stage as: xvfb-run -a openroad -gui -no_init flow/route.tcl
set heatmap $build/reports/5_0_global_congestion.csv
gui::dump_heatmap Routing $heatmap
set channel [open $heatmap r]
gets $channel header
set worst_cell 0.0
set worst_place {}
while {[gets $channel line] >= 0} {
  set fields [split $line ,]
  set value [lindex $fields end]
  if {[string is double -strict $value] && $value > $worst_cell} {
    set worst_cell $value
    set worst_place [lrange $fields 0 3]
  }
}
close $channel

# Clock nets
proc route_pin_spread {net} {
  set xs {}
  set ys {}
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  return [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

# The router's report drops the escapes in names such as clknet_0_u_replay0\.u_collar
set clock_nets {}
set clock_net_objects {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK" && [llength [$net getITerms]] > 1} {
    lappend clock_nets [$net getName]
    dict set clock_net_objects [string map {\\ ""} [$net getName]] $net
  }
}
set clock_lengths $build/reports/5_0_global_clock_lengths.txt
report_wire_length -net $clock_nets -global_route -file $clock_lengths
set channel [open $clock_lengths r]
set clock_rows {}
foreach line [split [read $channel] "\n"] {
  lassign [split [string trim $line]] tool name length
  set name [string map {\\ ""} $name]
  if {$tool eq "grt:" && [dict exists $clock_net_objects $name] && [string is double -strict $length]} {
    lappend clock_rows [list $name $length [route_pin_spread [dict get $clock_net_objects $name]]]
  }
}
close $channel
# Nets with brackets in their names, the clocks behind the score engines'
# stage gates, match no pattern of report_wire_length and are counted apart
set unreported [expr {[llength $clock_nets] - [llength $clock_rows]}]
if {[llength $clock_rows] < [llength $clock_nets] / 2} {
  error "global route lengths read for [llength $clock_rows] of [llength $clock_nets] clock nets"
}
set detoured_clocks 0
foreach row $clock_rows {
  lassign $row name length spread
  if {$length > 2.0 * $spread + 150.0} {
    incr detoured_clocks
  }
}

set report [open $build/reports/5_0_global.rpt w]
puts $report "arrangement [expr {[info exists ::env(FLOORPLAN_ARRANGEMENT)] ? $::env(FLOORPLAN_ARRANGEMENT) : "default"}]"
puts $report "global_route_overflow_first $overflow"
dict for {layer figures} $layer_usage {
  puts $report "${layer}_usage_pct [lindex $figures 0]"
  puts $report "${layer}_overflow [lindex $figures 1]"
}
puts $report [format "worst_gcell_usage %s at %s" $worst_cell $worst_place]
puts $report "wire_length_um $wire_length"
dict for {scene figures} $global_route_slack {
  dict for {name value} $figures {
    puts $report [format "%s global_route_%s %.3f" $scene $name $value]
  }
}
puts $report "cells_added_by_repair [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before_repair}]"
puts $report "clock_nets [llength $clock_rows]"
puts $report "clock_nets_detoured $detoured_clocks"
puts $report "clock_nets_without_length $unreported"
foreach row [lrange [lsort -real -decreasing -index 1 $clock_rows] 0 9] {
  lassign $row name length spread
  puts $report [format "clock_net %s routed_um %.0f pin_spread_um %.0f" $name $length $spread]
}
close $report
write_db $build/5_0_global.odb
