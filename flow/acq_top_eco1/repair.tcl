# ECO step 6: repair on the routed ECO's own extraction, then only the nets that repair changed routed again

source flow/load.tcl
source flow/scenes.tcl
set stage_db $build/5_route.odb
source flow/routed_setup.tcl
source flow/grt_layers.tcl
source flow/fill.tcl
source flow/acq_top_eco1/eco_procs.tcl
source flow/acq_top_eco1/recover.tcl
source flow/acq_top_eco1/diodes.tcl
set access_nets_file $::env(ACCESS_NETS_FILE)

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
global_route
global_route -start_incremental

# Diodes that the routing step's wires do not need
# Its antenna rounds put diodes on nets that the round's own routing then
# rerouted: in run 048 they added 1,294 diodes on 314 nets, 11 on net7992
# (u_bank0/scan_in[3]), whose routed wire passed with no diode at 5% of its
# limit, and repair_antennas at a margin of 30 found no violation there
# either. Each net whose wires pass at the rounds' margin without its diodes
# loses them here, and is routed again with repair's changes below.
lassign [remove_unneeded_diodes $signatures_before 0.7] diodes_pruned diode_nets_pruned diodes_pruned_um2
puts [format "ECO diodes: %d pruned from %d nets, %.1f um2" $diodes_pruned $diode_nets_pruned $diodes_pruned_um2]
set masters_before {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# Cells of 1.0, from the nets' pins in its signatures
set start_cells {}
dict for {net pins} [read_signatures $build/objects/3_patch_start_signatures.txt] {
  foreach pin $pins {
    if {[lindex $pin 0] ne "PORT"} {
      dict set start_cells [lindex $pin 0] 1
    }
  }
}

# Repair with the margins of the top's own post-route ECO
with_free_constants {
  repair_design -slew_margin 20 -cap_margin 20
}
repair_timing -setup -hold -setup_margin 0.05 -hold_margin 0.05 -repair_tns 100 \
  -skip_buffer_removal -skip_buffering -skip_gate_cloning

# A cell of 1.0 that repair resized keeps its place: the fill under its new
# outline gives way, and where a cell or a row's end is in the way it goes
# back to its former size. In build j repair sized up six such cells
# (mostly drivers of nets that the patch gave new loads), and legalization
# moved all six, which [frozen] placement counts. Holding every 1.0 cell
# do-not-touch instead stopped repair (RSZ-3006, build o: no buffer may go
# before a do-not-touch load).
proc overlaps {a b} {
  return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}
proc in_a_row {box} {
  foreach row [[ord::get_db_block] getRows] {
    set row_box [$row getBBox]
    if {[$box yMin] == [$row_box yMin] && [$box xMin] >= [$row_box xMin] && [$box xMax] <= [$row_box xMax]} {
      return 1
    }
  }
  return 0
}
# A cell's fill where its present size would stand: {ok FILL}, or "" if
# another cell or a row's end is in the way
proc fits_in_place {inst} {
  set box [$inst getBBox]
  if {![in_a_row $box]} {
    return ""
  }
  set fill {}
  foreach other [[ord::get_db_block] getInsts] {
    if {$other ne $inst && [overlaps $box [$other getBBox]]} {
      if {[[$other getMaster] getType] ne "CORE_SPACER"} {
        return ""
      }
      lappend fill $other
    }
  }
  return [list ok $fill]
}
# Rounds: each 1.0 cell that repair resized is settled; the cells that went
# back get do-not-touch and repair_design runs again, to buffer their loads
# instead (build o left 65 pins over the slew limit on the 15 cells it had
# put back, a driver of a net with new loads among them).
set settled {}
set kept_in_place {}
set reverted {}
for {set round 0} {$round < 4} {incr round} {
  set resized_start_cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $start_cells $name] && [dict get $masters_before $name] ne $master
        && (![dict exists $settled $name] || [dict get $settled $name] ne $master)} {
      lappend resized_start_cells $inst
    }
  }
  # (fill is destroyed only once the list is taken)
  set new_reverts 0
  foreach inst $resized_start_cells {
    set name [$inst getName]
    set place [fits_in_place $inst]
    if {$place eq ""} {
      replace_cell $name [dict get $masters_before $name]
      $inst setDoNotTouch 1
      lappend reverted $name
      incr new_reverts
    } else {
      foreach other [lindex $place 1] {
        odb::dbInst_destroy $other
      }
      lappend kept_in_place $name
    }
    dict set settled $name [[$inst getMaster] getName]
  }
  puts "Repair round $round: [llength $resized_start_cells] resized cells of 1.0, $new_reverts back to their size"
  if {!$new_reverts} {
    break
  }
  with_free_constants {
    set design_failed [catch {repair_design -slew_margin 20 -cap_margin 20} design_message]
  }
  if {$design_failed} {
    # a load that is itself a cell put back stops buffering (RSZ-3006)
    puts "Repair round $round: repair_design stopped: $design_message"
    break
  }
}
foreach name $reverted {
  [[ord::get_db_block] findInst $name] setDoNotTouch 0
}
set kept_in_place [lsort -unique $kept_in_place]
set reverted [lsort -unique $reverted]
puts "Repair: [llength $kept_in_place] resized cells of 1.0 kept in place, [llength $reverted] back to their size: $reverted"
set changed_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name] && (![dict exists $masters_before $name]
      || [dict get $masters_before $name] ne [[$inst getMaster] getName])} {
    lappend changed_cells $inst
  }
}

# New cells and the repair's own legalized, the others locked
set removed_fill 0
if {[llength $changed_cells]} {
  lassign [legalize_with_room $changed_cells] removed_fill fill_reach_um
}

# Area back under the target
# In build o repair grew the top by 1,864 um2 against the routing step's
# reserve of 1,200 (226 cells resized, mostly the carried gates for slew;
# 68 cells of 1.0 sized up in place; 21 buffers; antenna diodes) and left
# it at 45.0108%. More cells with slack to spare are taken down in place,
# by the routing step's rules, until reserve_um2 is left for the diodes of the
# antenna rounds and the slew mends below.
set new_cells {}
set channel [open $build/reports/3_patch_added.txt r]
foreach line [split [string trim [read $channel]] "\n"] {
  dict set new_cells [string range $line 0 [string first " " $line]-1] 1
}
close $channel
set excluded {}
foreach inst $changed_cells {
  dict set excluded [$inst getName] 1
}
foreach name [concat $kept_in_place $reverted] {
  dict set excluded $name 1
}
# With the patch spread at a twentieth, the routing step's rules (2 ns of
# slack, 50 um from the patch) left 867 candidates here, and their 664
# downsizes gave 1,562.7 of the 1,675.5 um2 needed (run 046). With 1.5 ns of
# setup slack the same 867 candidates gave 1,576.5: slack was not what held
# them back, but the distance from the patch and the nets' span. This step
# takes cells 25 um from the patch with nets up to 800 um, still last in the
# order of area saved per um of net, and with 1.5 ns of setup slack to spare
# (release 1.0's worst setup slack is +1.072 ns, run 042). They gave
# 1,686.6 um2 from 173 cells (runs 046 and 047). With 200 um2 left, run 047's
# slew mends took the top to 45.0002%. The reserve also holds the diodes
# that the antenna rounds put back on the nets pruned above: in run 048,
# 747 of the 1,225 pruned (61%), which took the top to 45.0306%.
set recover_setup_ns 1.5
set recover_margin_um 25.0
set recover_span_um 800.0
set reserve_um2 [expr {300.0 + 0.7 * $diodes_pruned_um2}]
set over_um2 [expr {[used_area_um2] + $reserve_um2 - $utilization * [core_area_um2]}]
set recovered_um2 0.0
set recovered_cells {}
if {$over_um2 > 0} {
  lassign [recover_area $over_um2 $new_cells $excluded [wire_keeping_downsizes $build/objects/5_1_repair_landings]] \
    recovered_um2 recovered_cells
  puts [format "Repair: %.1f um2 over the target with %.0f left for diodes and slew mends, %.1f recovered by %d cells" \
    $over_um2 $reserve_um2 $recovered_um2 [llength $recovered_cells]]
  if {$recovered_um2 < $over_um2} {
    error [format "recovered %.1f of %.1f um2" $recovered_um2 $over_um2]
  }
}
set channel [open $build/reports/5_1_repair_resized.txt w]
foreach entry $recovered_cells {
  puts $channel [join $entry " "]
}
close $channel

# Routing again for the nets whose pins changed or moved
set kept [kept_swaps $recovered_cells]
set rerouted [remove_changed_wires $signatures_before $kept]
set rerouted_access [remove_access_wires]
incr rerouted $rerouted_access
global_route -end_incremental -congestion_report_file $build/reports/5_1_repair_congestion.rpt
if {[file exists "global_route -start_incremental"]} {
  file rename -force "global_route -start_incremental" $build/reports/5_1_repair_congestion_start.rpt
}
fill_free_sites
set route_arguments [list -output_drc $build/reports/5_1_repair_drc.rpt -verbose 1]
route_eco
set antenna_rounds [antenna_rounds route_eco]

# Slew on the routed wires
# Repair reads the parasitics of the nets that it changes from a wire-load
# model (EST-0027), and routed wires take detours: in build q three pins
# behind a clkbuf_1 that repair had added (wire8316) ended at 1.102 ns
# against the limit of 1 ns, and in build t 29 pins on 7 nets at up to
# 1.5 ns. The routed database is extracted again and each net over the limit
# at any scene is mended by its driver's size, judged on the next
# extraction, for three rounds at most: the driver takes the smallest larger
# drive of its family whose strength is at least its present one times the
# slew over 0.8 ns. A new cell may move (it is legalized); a cell of 1.0
# grows in place, where fill gives way. A cell of 1.0 that cannot, or a new
# cell already at its largest drive, keeps its size, and a buf_4 halfway
# between the driver and the middle of the net's loads drives them. (At the
# loads' middle, in run 047, eco1_20353_ still drove 220 um of wire to its
# buffer, and a second buffer went beside the first: 1.293 ns.)
# Clock nets are left to the clock tree and only listed: in build 048b a slew
# buffer on clknet_4_11_0_clk_core_regs put every leaf below it a stage late,
# and the port registers there missed their skew limit.
set slew_clock_nets {}
proc slew_violations {} {
  set worst {}
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set text [utl::teeStringEnd]
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin_name slew]} {
      set pin [sta::sta_to_db_pin [get_pins $pin_name]]
      set driver [[$pin getNet] getFirstOutput]
      if {$driver eq "NULL"} {
        error "no driver for the net of $pin_name, over the slew limit"
      }
      if {[[$pin getNet] getSigType] eq "CLOCK"} {
        dict set ::slew_clock_nets [[$pin getNet] getName] $slew
        continue
      }
      set name [[$driver getInst] getName]
      if {![dict exists $worst $name] || [dict get $worst $name] < $slew} {
        dict set worst $name $slew
      }
    }
  }
  return $worst
}
proc drive_of {master} {
  return [expr {[regexp {_(\d+)$} [$master getName] -> drive] ? $drive : 0}]
}
proc stronger_master {inst slew} {
  set drive [drive_of [$inst getMaster]]
  set larger [lsort -integer -index 0 [lmap master [larger_masters [$inst getMaster]] {list [drive_of $master] $master}]]
  foreach entry $larger {
    if {[lindex $entry 0] >= max(1, $drive) * $slew / 0.8} {
      return [lindex $entry 1]
    }
  }
  return [expr {[llength $larger] ? [lindex $larger end 1] : ""}]
}
set slew_rounds 0
set slew_mends {}
set violations {}
for {set round 0} {$round < 4} {incr round} {
  write_db $build/objects/5_1_repair_routed.odb
  exec env EXTRACT_DB=$build/objects/5_1_repair_routed.odb EXTRACT_PREFIX=${prefix}_routed \
    EXTRACT_CORNERS=[list $slow_corner max $fast_corner min] \
    openroad -no_init -exit flow/extract.tcl > $build/reports/5_1_repair_extract_routed.log 2>@1
  foreach scene $scenes {
    read_spef -corner $scene ${prefix}_routed_[dict get $scene_corner $scene].spef
  }
  set violations [slew_violations]
  puts "Slew round $round: [dict size $violations] nets over the slew limit: $violations"
  if {![dict size $violations] || $round == 3} {
    break
  }
  set signatures_slew [net_signatures]
  global_route -start_incremental
  set moved {}
  dict for {name slew} $violations {
    set inst [[ord::get_db_block] findInst $name]
    set original [$inst getMaster]
    set master [stronger_master $inst $slew]
    if {$master ne ""} {
      replace_cell $name [$master getName]
    }
    if {![dict exists $start_cells $name]} {
      # A new cell at its family's largest drive keeps it, and a buffer
      # drives its loads as for a cell of 1.0 (run 047: eco1_16487_ at 5.93 ns).
      if {$master ne ""} {
        lappend moved $inst
        lappend slew_mends [list $name [$original getName] [$master getName] moved]
        continue
      }
    } elseif {$master ne ""} {
      set place [fits_in_place $inst]
      if {$place ne ""} {
        foreach other [lindex $place 1] {
          odb::dbInst_destroy $other
        }
        lappend slew_mends [list $name [$original getName] [$master getName] in_place]
        continue
      }
      replace_cell $name [$original getName]
    }
    set net [[$inst getFirstOutput] getNet]
    set loads {}
    set sum_x 0
    set sum_y 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
    }
    lassign [$inst getLocation] driver_x driver_y
    set buffer_x [expr {($driver_x + $sum_x / [llength $loads]) / 2}]
    set buffer_y [expr {($driver_y + $sum_y / [llength $loads]) / 2}]
    set buffer_name slew_buffer_${round}_[llength $slew_mends]
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [$net getName] -load_pins $loads \
      -location [list [ord::dbu_to_microns $buffer_x] [ord::dbu_to_microns $buffer_y]] -buffer_name $buffer_name
    # With one load pin the command takes no net and names the buffer itself
    # (RSZ-0069; run 047's second slew round stopped on findInst), so the
    # buffer is found as the first load's driver.
    set buffer [[[[sta::sta_to_db_pin [get_pins [lindex $loads 0]]] getNet] getFirstOutput] getInst]
    if {[[$buffer getMaster] getName] ne "sky130_fd_sc_hd__buf_4"} {
      error "no buf_4 drives [lindex $loads 0] after insert_buffer on [$net getName]"
    }
    lappend moved $buffer
    lappend slew_mends [list $name [$original getName] sky130_fd_sc_hd__buf_4 buffered]
  }
  # The fill that legalization gives way goes back before routing: in build
  # 048a the sites that it freed round the last round's mends stayed empty,
  # and the sign-off DRC found 24 nwell.2a gaps there.
  if {[llength $moved]} {
    legalize_with_room $moved
    fill_free_sites
  }
  remove_changed_wires $signatures_slew
  global_route -end_incremental -congestion_report_file $build/reports/5_1_repair_slew_congestion.rpt
  route_eco
  incr antenna_rounds [antenna_rounds route_eco]
  incr slew_rounds
}
lassign [routed_violations $build/reports/5_1_repair_antennas.rpt] route_violations antenna_violations
write_db $build/5_1_repair.odb

set report [open $build/reports/5_1_repair.rpt w]
dict for {name value} $before {
  puts $report "before_$name $value"
}
puts $report "cells_changed [llength $changed_cells]"
puts $report "start_cells_resized_in_place [llength $kept_in_place]"
puts $report "start_cells_reverted [llength $reverted]"
puts $report [format "recovered_um2 %.1f" $recovered_um2]
puts $report "cells_recovered [llength $recovered_cells]"
puts $report "cells_recovered_wires_kept [dict size $kept]"
puts $report "fill_removed $removed_fill"
puts $report "nets_rerouted $rerouted"
puts $report "slew_rounds $slew_rounds"
puts $report "slew_mends $slew_mends"
puts $report "slew_nets_left [dict size $violations]"
puts $report "slew_clock_nets $slew_clock_nets"
puts $report "access_nets_rerouted $rerouted_access"
puts $report "diodes_pruned $diodes_pruned"
puts $report "diode_nets_pruned $diode_nets_pruned"
puts $report [format "diodes_pruned_um2 %.1f" $diodes_pruned_um2]
puts $report "antenna_rounds $antenna_rounds"
puts $report "route_violations $route_violations"
puts $report "antenna_violations $antenna_violations"
puts $report [format "used_area_um2 %.1f" [used_area_um2]]
puts $report [format "utilization_pct %.4f" [expr {100.0 * [used_area_um2] / [core_area_um2]}]]
puts $report "seconds [stage_seconds]"
close $report
