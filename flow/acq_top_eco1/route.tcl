# ECO step 5: area recovered by downsizing cells with slack to spare, then only the changed nets routed
#
# The outline is frozen at 45% and the released top stands at 44.996%, so the
# patch and the spares must be paid for. 1.0's antenna diodes that the rule
# does not need go first (flow/acq_top_eco1/diodes.tcl). Then cells that were
# sized up by repair and now have setup slack well above the top's worst are
# taken down to smaller drives of the same function, in place. Then every
# net whose pins changed, moved or resized since the released database loses
# its wire and is routed again.

source flow/load.tcl
source flow/scenes.tcl
set stage_db $build/4_place.odb
source flow/routed_setup.tcl
source flow/grt_layers.tcl
source flow/fill.tcl
source flow/acq_top_eco1/eco_procs.tcl
source flow/acq_top_eco1/recover.tcl
source flow/acq_top_eco1/diodes.tcl
set access_nets_file $::env(ACCESS_NETS_FILE)

# 1.0's extracted parasitics, which every unchanged net keeps
foreach scene $scenes {
  read_spef -corner $scene build/acq_top/6_final_[dict get $scene_corner $scene].spef
}
set before [eco_figures]

# 1.0's diodes that the antenna rule does not need at the antenna rounds' margin
set start_signatures [read_signatures $build/objects/3_patch_start_signatures.txt]
lassign [remove_unneeded_diodes $start_signatures 0.7] diodes_removed diode_nets diodes_removed_um2
puts [format "ECO diodes: %d removed from %d nets, %.1f um2" $diodes_removed $diode_nets $diodes_removed_um2]

# Wires of the nets that the patch, placement and diode removal changed
set rerouted_patch [remove_changed_wires $start_signatures]

# Global routes of the nets without wires, so that the router follows each resize
# Routed wires use up the tracks round the new cells, so some gcells there
# have none left (1,259 overflow on 258 new nets in the first trial). The
# global routes go on with that overflow, and detailed routing, which may
# move other nets' wires, settles it. The recovery's downsizes come inside
# the incremental global route: made outside it (build u), the plain global
# route left guides that detailed routing refused (DRT-0352). Inside it,
# downsizes that keep their wires are routed again all the same (build t:
# 466 of 672 nets); that is still open.
global_route -allow_congestion -congestion_report_file $build/reports/5_route_congestion_new.rpt
global_route -start_incremental
# This OpenROAD writes another congestion report into the working folder,
# under the name of the command above; it goes to the reports with the rest.
if {[file exists "global_route -start_incremental"]} {
  file rename -force "global_route -start_incremental" $build/reports/5_route_congestion_start.rpt
}

# Area budget: the target on the L core, less what stands now and what the
# repair after routing may add
set budget_um2 [expr {$utilization * [core_area_um2] - [used_area_um2]}]
# In build j the area grew by 842 um2 after recovery: 80 in this step's
# antenna diodes and 762 in the repair step (slew repair sizing up the
# carried gates on their routed nets, 12 buffers, 11 diodes), which left the
# top at 45.0071%. The reserve covers that with some room.
set repair_reserve_um2 1200.0
set recover_um2 [expr {$repair_reserve_um2 - $budget_um2}]
puts [format "ECO area: %.1f um2 under the target, %.1f um2 to recover" $budget_um2 $recover_um2]

set new_cells {}
set channel [open $build/reports/3_patch_added.txt r]
foreach line [split [string trim [read $channel]] "\n"] {
  dict set new_cells [string range $line 0 [string first " " $line]-1] 1
}
close $channel
set signatures_before_recovery [net_signatures]
lassign [recover_area $recover_um2 $new_cells {} [wire_keeping_downsizes $build/objects/5_route_landings]] \
  recovered resized
set kept [kept_swaps $resized]
puts [format "ECO area: %.1f um2 recovered by %d resized cells, %d of them keep their wires" \
  $recovered [llength $resized] [dict size $kept]]
if {$recovered < $recover_um2} {
  error [format "recovered %.1f of %.1f um2" $recovered $recover_um2]
}
set channel [open $build/reports/5_route_resized.txt w]
foreach entry $resized {
  puts $channel [join $entry " "]
}
close $channel
write_db $build/objects/5_route_recovered.odb
set after_recovery [eco_figures]

# Wires of the nets whose cells were resized
set rerouted_recovery [remove_changed_wires $signatures_before_recovery $kept]
set rerouted_access [remove_access_wires]
set rerouted [expr {$rerouted_patch + $rerouted_recovery + $rerouted_access}]

global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/5_route_congestion.rpt

# Fill, detailed route and antennas
fill_free_sites
# Markers after every pass, so that a stalled route shows where it stalls
set route_arguments [list -output_drc $build/reports/5_route_drc.rpt -drc_report_iter_step 1 -verbose 1]
route_eco
set antenna_rounds [antenna_rounds route_eco]
lassign [routed_violations $build/reports/5_route_antennas.rpt] route_violations antenna_violations
write_db $build/5_route.odb

set report [open $build/reports/5_route.rpt w]
dict for {name value} $before {
  puts $report "before_$name $value"
}
dict for {name value} $after_recovery {
  puts $report "recovered_$name $value"
}
puts $report "diodes_removed $diodes_removed"
puts $report "diode_nets $diode_nets"
puts $report [format "diodes_removed_um2 %.1f" $diodes_removed_um2]
puts $report [format "budget_um2 %.1f" $budget_um2]
puts $report [format "recovered_um2 %.1f" $recovered]
puts $report "cells_resized [llength $resized]"
puts $report "cells_resized_wires_kept [dict size $kept]"
puts $report "nets_rerouted $rerouted"
puts $report "access_nets_rerouted $rerouted_access"
puts $report "antenna_rounds $antenna_rounds"
puts $report "route_violations $route_violations"
puts $report "antenna_violations $antenna_violations"
puts $report "seconds [stage_seconds]"
close $report
