# ECO step 5: area recovered by downsizing cells with slack to spare, then only the changed nets routed
#
# The outline is frozen at 45% and the released top stands at 44.996%, so the
# patch and the spares must be paid for. Cells that were sized up by repair
# and now have setup slack well above the top's worst are taken down to
# smaller drives of the same function, in place. Then every net whose pins
# changed, moved or resized since the released database loses its wire and
# is routed again.

source flow/load.tcl
source flow/scenes.tcl
set stage_db $build/4_place.odb
source flow/routed_setup.tcl
source flow/grt_layers.tcl
source flow/fill.tcl
source flow/acq_top_eco1/eco_procs.tcl

# 1.0's extracted parasitics, which every unchanged net keeps
foreach scene $scenes {
  read_spef -corner $scene build/acq_top/6_final_[dict get $scene_corner $scene].spef
}
set before [eco_figures]

# Wires of the nets that the patch and placement steps changed
set rerouted_patch [remove_changed_wires [read_signatures $build/objects/3_patch_start_signatures.txt]]

# Global routes of the nets without wires, so that the router follows each resize
# Routed wires use up the tracks round the new cells, so some gcells there
# have none left (1,259 overflow on 258 new nets in the first trial). The
# global routes go on with that overflow, and detailed routing, which may
# move other nets' wires, settles it.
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

# Pin spread of a cell's nets, which are routed again once it is resized
proc cell_net_span {inst} {
  set span 0.0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set xs {}
    set ys {}
    foreach term [concat [$net getITerms] [$net getBTerms]] {
      set box [$term getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    set span [expr {$span + [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]}]
  }
  return $span
}

# Downsizing, each cell checked on the timer before the next
# A candidate is a signal cell outside the clock tree, neither register,
# clock gate, spare nor new cell, whose output has at least
# recover_setup_ns of setup slack in every scene. It goes to the smallest
# drive of its family that keeps that slack, keeps its output slew under
# recover_slew_ns and leaves hold at its pins above recover_hold_ns.
set recover_setup_ns 3.0
set recover_slew_ns 0.6
set recover_hold_ns 0.1
# Each resized cell's nets are routed again among routed ones: the first
# trial took the largest savings, 138 long-wire buffers, and their long nets
# met full gcells all along (13,112 violations after the first pass of
# detailed routing). Cells whose nets span at most recover_span_um go
# first, ranked by area saved per um of their nets.
# Once the patch had moved out of bank 3's channel into the denser logic
# above it, the 845 candidates within 150 um gave 3,047.9 of the 3,209.3 um2
# (build h; 3,062.9 with 2.5 ns of slack, build i). Nets up to 250 um are
# taken too, still ranked behind the short ones.
set recover_span_um 250.0
set new_cells {}
set channel [open $build/reports/3_patch_added.txt r]
foreach line [split [string trim [read $channel]] "\n"] {
  dict set new_cells [string range $line 0 [string first " " $line]-1] 1
}
close $channel
# Cells round the patch are left alone, because their nets would be routed
# again where the new ones already crowd the tracks.
set margin [expr {50 * [[ord::get_db_block] getDbUnitsPerMicron]}]
set xs {}
set ys {}
dict for {name flag} $new_cells {
  lassign [[[ord::get_db_block] findInst $name] getLocation] x y
  lappend xs $x
  lappend ys $y
}
set patch_box [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
  [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
set candidates {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock] || [$master getType] ne "CORE" || [$inst isDoNotTouch] || [dict exists $new_cells $name]
      || [string match spare_* $name] || [$master findMTerm CLK] ne "NULL" || [$master findMTerm GATE] ne "NULL"} {
    continue
  }
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "SIGNAL"} {
    continue
  }
  set smaller [smaller_masters $master]
  if {![llength $smaller]} {
    continue
  }
  lassign [$inst getLocation] x y
  lassign $patch_box x_min y_min x_max y_max
  if {$x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max} {
    continue
  }
  set saving [expr {[master_area $master] - [master_area [lindex $smaller 0]]}]
  set span [cell_net_span $inst]
  if {$span <= $recover_span_um} {
    lappend candidates [list [expr {$saving / ($span + 20.0)}] $inst $smaller]
  }
}
set signatures_before_recovery [net_signatures]
set recovered 0.0
set resized {}
puts "ECO area: [llength $candidates] candidates"
foreach candidate [lsort -real -decreasing -index 0 $candidates] {
  if {$recovered >= $recover_um2} {
    break
  }
  lassign $candidate saving inst smaller
  set original [$inst getMaster]
  set pin "[$inst getName]/[[[$inst getFirstOutput] getMTerm] getName]"
  if {[pin_setup_slack $pin] < $recover_setup_ns} {
    continue
  }
  foreach master $smaller {
    replace_cell [$inst getName] [$master getName]
    if {[pin_setup_slack $pin] >= $recover_setup_ns && [pin_slew $pin] <= $recover_slew_ns
        && [inst_hold_slack $inst] >= $recover_hold_ns} {
      set recovered [expr {$recovered + [master_area $original] - [master_area $master]}]
      lappend resized [list [$inst getName] [$original getName] [$master getName]]
      break
    }
    replace_cell [$inst getName] [$original getName]
  }
}
puts [format "ECO area: %.1f um2 recovered by %d resized cells" $recovered [llength $resized]]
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
set rerouted_recovery [remove_changed_wires $signatures_before_recovery]
set rerouted [expr {$rerouted_patch + $rerouted_recovery}]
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
puts $report [format "budget_um2 %.1f" $budget_um2]
puts $report [format "recovered_um2 %.1f" $recovered]
puts $report "cells_resized [llength $resized]"
puts $report "nets_rerouted $rerouted"
puts $report "antenna_rounds $antenna_rounds"
puts $report "route_violations $route_violations"
puts $report "antenna_violations $antenna_violations"
puts $report "seconds [stage_seconds]"
close $report
