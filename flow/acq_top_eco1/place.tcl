# ECO step 4: new cells legalized with every other cell locked, new flops in the scan chains, spare cells

source flow/load.tcl
source flow/acq_top_eco1/eco_procs.tcl
read_db $build/3_patch.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_register {inst} {
  return [expr {[[$inst getMaster] findMTerm CLK] ne "NULL" && [[$inst getMaster] findMTerm Q] ne "NULL"}]
}

proc cell_area {master} {
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# The patch's cells, as its step listed them
set new_cells {}
set channel [open $build/reports/3_patch_added.txt r]
foreach line [split [string trim [read $channel]] "\n"] {
  lappend new_cells [$block findInst [string range $line 0 [string first " " $line]-1]]
}
close $channel

# Spare cells
# Kinds and shares follow the gates that the top's control registers (register
# file, ring node, lock control, arbiter) have in their fan-in: each gate's
# family without its drive strength, counted back to registers and macros.
set control_patterns {u_regfile.* u_ring_node.* u_lock?.* u_arbiter.* lock?_*}
set families {}
set visited {}
foreach inst [$block getInsts] {
  if {![is_register $inst]} {
    continue
  }
  set name [$inst getName]
  set control 0
  foreach pattern $control_patterns {
    if {[string match $pattern $name]} {
      set control 1
    }
  }
  if {!$control} {
    continue
  }
  set work [list [[$inst findITerm D] getNet]]
  while {[llength $work]} {
    set net [lindex $work end]
    set work [lrange $work 0 end-1]
    if {$net eq "NULL" || [dict exists $visited [$net getName]]} {
      continue
    }
    dict set visited [$net getName] 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set gate [$driver getInst]
    if {[is_register $gate] || [[$gate getMaster] isBlock]} {
      continue
    }
    set family [regsub {_\d+$} [regsub {^sky130_fd_sc_hd__} [[$gate getMaster] getName] ""] ""]
    dict incr families $family
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal]} {
        lappend work [$iterm getNet]
      }
    }
  }
}
set ranked [lsort -integer -decreasing -stride 2 -index 1 $families]
set report [open $build/reports/4_place_spare_kinds.rpt w]
puts $report "family gates_in_control_fan_in"
foreach {family count} $ranked {
  puts $report "$family $count"
}
close $report

# Buffers and delay cells are left to repair, so the spare set takes the
# most common logic families, each at its smallest drive, and scan flops.
# About 1% of the top's standard cells is shared out among the regions.
set spare_families {}
foreach {family count} $ranked {
  if {[regexp {^(buf|clkbuf|dlygate|dlymetal|clkinv|conb|diode)} $family]} {
    continue
  }
  lappend spare_families $family $count
  if {[llength $spare_families] >= 14} {
    break
  }
}
set spare_regions {
  register_file {u_regfile.* u_ring_node.*}
  lock_control {u_lock?.* u_arbiter.* lock?_*}
  score0 {u_score0.*}
  score1 {u_score1.*}
  replay0 {u_replay0.u_reader.* u_replay0.u_depuncture.*}
  replay1 {u_replay1.u_reader.* u_replay1.u_depuncture.*}
  replay2 {u_replay2.u_reader.* u_replay2.u_depuncture.*}
  replay3 {u_replay3.u_reader.* u_replay3.u_depuncture.*}
}
set standard_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
    incr standard_cells
  }
}
if {[info exists ::env(ECO_SPARES_PER_REGION)]} {
  set spares_per_region $::env(ECO_SPARES_PER_REGION)
} else {
  set spares_per_region [expr {round(0.01 * $standard_cells / [dict size $spare_regions])}]
}
set spare_flops [expr {max(1, $spares_per_region / 8)}]
set gate_slots [expr {$spares_per_region - $spare_flops}]
set total [tcl::mathop::+ {*}[dict values $spare_families]]
set spare_kinds [list sdfrtp $spare_flops]
set given 0
foreach {family count} $spare_families {
  set share [expr {max(1, int(round(double($count) * $gate_slots / $total)))}]
  if {$given + $share > $gate_slots} {
    set share [expr {$gate_slots - $given}]
  }
  if {$share > 0} {
    lappend spare_kinds $family $share
    incr given $share
  }
}

# Smallest drive of each family in the kit
proc smallest_master {family} {
  foreach drive {0 1 2 4} {
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__${family}_$drive]
    if {$master ne "NULL"} {
      return $master
    }
  }
  error "no master for $family"
}

# Each region's set at the middle of its registers, tied low by a tie cell of its own
set spares {}
set region_spares {}
set low_master [$db findMaster sky130_fd_sc_hd__conb_1]
dict for {region patterns} $spare_regions {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {![is_register $inst]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lassign [location $inst] x y
        lappend xs $x
        lappend ys $y
        break
      }
    }
  }
  if {![llength $xs]} {
    error "spare region $region has no registers"
  }
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  set first [llength $spares]
  set tie [odb::dbInst_create $block $low_master spare_${region}_tie]
  set low [odb::dbNet_create $block spare_${region}_low]
  [$tie findITerm LO] connect $low
  lappend spares $tie
  foreach {family count} $spare_kinds {
    set master [smallest_master $family]
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master spare_${region}_${family}_$index]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $low
        }
      }
      lappend spares $inst
    }
  }
  foreach inst [lrange $spares $first end] {
    $inst setLocation $x $y
  }
  dict set region_spares $region [lrange $spares $first end]
}
foreach inst $spares {
  $inst setPlacementStatus PLACED
}
global_connect
foreach inst $spares {
  $inst setDoNotTouch 1
}

# First places spread out
# The patch's first places gather at a few points, and legalized there the
# 250 cells packed into the fill round the register file, where the routed
# top has no free tracks: global routing overflowed 1,490 times within
# 300 um of it and detailed routing stalled at 7,177 violations after three
# passes. Each group is laid on a grid in the order of its first places, x
# into columns and y into rows, at a pitch that gives its cells a fifth of
# the grid's area.
proc spread_cells {cells density} {
  set count [llength $cells]
  if {$count < 2} {
    return
  }
  set area 0.0
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $cells {
    set area [expr {$area + [cell_area [$inst getMaster]]}]
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set columns [expr {int(ceil(sqrt($count)))}]
  set rows [expr {int(ceil(double($count) / $columns))}]
  set pitch [expr {round(sqrt($area / $count / $density) * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set left [expr {round($sum_x / $count - $pitch * ($columns - 1) / 2.0)}]
  set bottom [expr {round($sum_y / $count - $pitch * ($rows - 1) / 2.0)}]
  set by_x [lsort -integer -index 1 [lmap inst $cells {list $inst {*}[$inst getLocation]}]]
  for {set column 0} {$column < $columns} {incr column} {
    set members [lrange $by_x [expr {$column * $rows}] [expr {($column + 1) * $rows - 1}]]
    set row 0
    foreach entry [lsort -integer -index 2 $members] {
      [lindex $entry 0] setLocation [expr {$left + $column * $pitch}] [expr {$bottom + $row * $pitch}]
      incr row
    }
  }
}
spread_cells $new_cells 0.2
dict for {region cells} $region_spares {
  spread_cells $cells 0.2
}

# New cells and spares legalized, every other cell locked
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
lassign [legalize_with_room [concat $new_cells $spares]] removed_fill fill_reach_um

# Scan chains
# Each new flop goes into the top chain of its nearest core-clock chain
# member, right after it, so no chain changes clock and the lockup latch stays
# where it is. Members whose output is a port, or that feed the latch, are
# skipped.
proc chain_members {} {
  set block [ord::get_db_block]
  set members {}
  for {set chain 0} {$chain < 4} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set order {}
    for {set step 0} {$step < 2000} {incr step} {
      set next ""
      foreach net_copy [chain_copies $net] {
        foreach iterm [$net_copy getITerms] {
          set pin [[$iterm getMTerm] getName]
          if {[$iterm isInputSignal] && $pin in {SCD D} && ($pin eq "SCD" || [string match scan_lockup* [[$iterm getInst] getName]])} {
            set next [$iterm getInst]
            set through $net_copy
          }
        }
      }
      if {$next eq ""} {
        break
      }
      lappend order [list $next $through]
      set net [[$next findITerm Q] getNet]
    }
    dict set members $chain $order
  }
  return $members
}
proc chain_copies {net} {
  set copies [list $net]
  for {set index 0} {$index < [llength $copies]} {incr index} {
    foreach iterm [[lindex $copies $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {__(buf|clkbuf|dlygate\w*|dlymetal\w*)_\d+$} [[$inst getMaster] getName]]} {
        lappend copies [[$inst findITerm X] getNet]
      }
    }
  }
  return $copies
}
set members [chain_members]
set new_flops {}
foreach inst $new_cells {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    lappend new_flops $inst
  }
}

# Each new flop's anchor: the nearest member whose successor is a flop on the same clock leaf tree
set anchors {}
foreach flop $new_flops {
  lassign [location $flop] x y
  set best ""
  dict for {chain order} $members {
    for {set index 0} {$index < [llength $order] - 1} {incr index} {
      set member [lindex $order $index 0]
      set successor [lindex $order [expr {$index + 1}] 0]
      if {[string match scan_lockup* [$member getName]] || [string match scan_lockup* [$successor getName]]
          || [string match *clk_ring* [[[$member findITerm CLK] getNet] getName]]} {
        continue
      }
      lassign [location $member] member_x member_y
      set distance [expr {abs($member_x - $x) + abs($member_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [list $chain $index]
        set best_distance $distance
      }
    }
  }
  dict lappend anchors $best $flop
}

# New flops after their anchor, nearest first, each one's scan input from the one before
set scan_enable_net [[$block findBTerm scan_en] getNet]
set stitched 0
dict for {anchor flops} $anchors {
  lassign $anchor chain index
  set order [dict get $members $chain]
  set member [lindex $order $index 0]
  lassign [lindex $order [expr {$index + 1}]] successor through
  # The first new flop reads what the successor read, which may be a hold
  # buffer's copy of the member's output, so that buffer keeps its load.
  set previous_net $through
  set point [location $member]
  set remaining $flops
  while {[llength $remaining]} {
    set nearest ""
    foreach flop $remaining {
      lassign [location $flop] x y
      set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $flop
        set nearest_distance $distance
      }
    }
    set remaining [lsearch -all -inline -not -exact $remaining $nearest]
    [$nearest findITerm SCD] connect $previous_net
    [$nearest findITerm SCE] connect $scan_enable_net
    set previous_net [[$nearest findITerm Q] getNet]
    set point [location $nearest]
    incr stitched
  }
  set successor_pin [$successor findITerm [expr {[string match scan_lockup* [$successor getName]] ? "D" : "SCD"}]]
  $successor_pin disconnect
  $successor_pin connect $previous_net
  puts "Scan chain $chain: [llength $flops] new flops after [$member getName]"
}
if {$stitched != [llength $new_flops]} {
  error "stitched $stitched of [llength $new_flops] new flops"
}

write_db $build/4_place.odb

# Report
set spare_area 0.0
foreach inst $spares {
  set spare_area [expr {$spare_area + [cell_area [$inst getMaster]]}]
}
set moved 0
set report [open $build/reports/4_place.rpt w]
puts $report "new_cells [llength $new_cells]"
puts $report "spare_cells [llength $spares]"
puts $report "spares_per_region $spares_per_region"
puts $report "spare_kinds $spare_kinds"
puts $report [format "spare_area_um2 %.1f" $spare_area]
puts $report "fill_removed $removed_fill"
puts $report "fill_reach_um $fill_reach_um"
puts $report "new_flops_stitched $stitched"
dict for {chain order} [chain_members] {
  puts $report "chain_${chain}_length [llength $order]"
}
puts $report "seconds [stage_seconds]"
close $report
set channel [open $build/reports/4_place_spares.txt w]
foreach inst $spares {
  puts $channel "[$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
}
close $channel
