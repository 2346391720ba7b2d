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
# 1% of the top's standard cells would be 26 a region. The goal on cells
# added (at most 560, set before the ECO ran, for 250 carried cells, 192
# spares and ties, and repair) must also hold the carried logic, which grew
# to 386 cells once each cut of the cones was confirmed on biased words
# (build l). The functional change wins: the set is cut to 15 a region, 120
# spares and 8 ties (0.6% of the standard cells), which leaves 46 cells for
# repair (it added 12 in build j).
set full_set [expr {round(0.01 * $standard_cells / [dict size $spare_regions])}]
set spares_per_region 15
puts "Spare cells: $spares_per_region a region, of $full_set for 1% of $standard_cells standard cells"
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
#
# The grid keeps out of the channels along the macros' edges. 1.0's wires
# fill them: the banks' and SRAMs' pins are reached there, and nets pass
# round the macros there. In 1.0's DEF, met1 and met3 wire takes 60 to 90%
# of the tracks that the global router counts within 30 um of bank 3's top
# edge, and 30 to 70% from 100 um above it. In build f the grid's lower half
# met bank 3 and was legalized into that channel, and half of the new nets'
# global-route overflow lay over the bank itself (804 in all; 3 in build h).
set channel_um 40.0
proc channel_keepouts {} {
  set margin [expr {round($::channel_um * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set keepouts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }
  return $keepouts
}
set grids_in_channels {}
proc clear_of_channels {left bottom width height} {
  set keepouts [channel_keepouts]
  set left_start $left
  set bottom_start $bottom
  for {set round 0} {$round < 8} {incr round} {
    set moved 0
    foreach keepout $keepouts {
      lassign $keepout x_min y_min x_max y_max
      if {$left >= $x_max || $left + $width <= $x_min || $bottom >= $y_max || $bottom + $height <= $y_min} {
        continue
      }
      # the shortest way out
      set shifts [list [list 0 [expr {$y_max - $bottom}]] [list 0 [expr {$y_min - $bottom - $height}]] \
        [list [expr {$x_max - $left}] 0] [list [expr {$x_min - $left - $width}] 0]]
      set shift [lindex [lsort -integer -index 0 [lmap entry $shifts {
        list [expr {abs([lindex $entry 0]) + abs([lindex $entry 1])}] {*}$entry}]] 0]
      set left [expr {$left + [lindex $shift 1]}]
      set bottom [expr {$bottom + [lindex $shift 2]}]
      set moved 1
    }
    if {!$moved} {
      return [list $left $bottom]
    }
  }
  # Between two macros closer than twice the channel there is no such place:
  # the grid then stays where its first places put it.
  puts "Spread grid at [ord::dbu_to_microns $left_start] [ord::dbu_to_microns $bottom_start] um stays: no place clear of the channels"
  lappend ::grids_in_channels [list $left_start $bottom_start [expr {$left_start + $width}] [expr {$bottom_start + $height}]]
  return [list $left_start $bottom_start]
}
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
  lassign [clear_of_channels $left $bottom [expr {$pitch * $columns}] [expr {$pitch * $rows}]] left bottom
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
# The patch's own cells at a twentieth: with 386 cells at a fifth (build n), the
# new nets' global routes overflowed 711 times, most of it over bank 3 and
# round the patch; at a tenth, 3 times (a global-route probe of the same
# placement otherwise, before build o). The patch with the loss watch's repair
# has 628 cells, and at a tenth they filled x 1,150 to 1,400 um, y 700 to
# 950 um above bank 3: the first global route overflowed 934 times there and
# over the bank, and detailed routing stalled inside the bank's outline
# (build w). At a twentieth the grid reaches 1,500 um in x and 1,050 um in y,
# and a global-route probe of that placement overflowed 3 times (run 046).
# The spares keep a fifth.
spread_cells $new_cells 0.05
dict for {region cells} $region_spares {
  spread_cells $cells 0.2
}

# Each new clock gate with its registers in one cluster
# In build j the 32 count registers, spread with the rest, hung on their four
# sdlclkp_2 gates over about 100 um each, and their clock pins saw 298 ps of
# slew at tt against the limit of 150 ps. Each gate goes to sdlclkp_4 (the
# same pins), and its registers start at the group's middle. In build q the
# four groups, legalized together with the other 350 new cells, still took
# sites over up to 40 x 68 um (carrier 3: 156.7 ps). Each group is now
# packed first, below, before every other new cell is legalized.
set gate_master [$db findMaster sky130_fd_sc_hd__sdlclkp_4]
set clock_groups {}
foreach inst $new_cells {
  set gated [$inst findITerm GCLK]
  if {$gated eq "NULL"} {
    continue
  }
  $inst swapMaster $gate_master
  set members [list $inst]
  foreach iterm [[$gated getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend members [$iterm getInst]
    }
  }
  set sum_x 0
  set sum_y 0
  foreach member $members {
    lassign [$member getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  foreach member $members {
    $member setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
  }
  lappend clock_groups $members
}

# The carried gates sized for their loads before legalization
# Synthesis gave the carried gates drives for its own wire model. On the
# spread places their nets are longer: after routing, build q's repair found
# 436 pins over the slew limit, nearly all on carried gates (up to 4.6 ns),
# and sized 130 of them and added 25 buffers, whose changes routed 1,155
# nets again and moved 1,317 others' wires in the repair step. Each carried
# gate and new register is sized up here, on the slow corner's timer with
# wire parasitics estimated from these places, until its output slew is at
# most placed_slew_ns; the routed wires' detours are left to repair.
set placed_slew_ns 0.5
source $wire_rc
set ::clock_tree_built 1
read_constraints [dict get $mode_sdcs func]
proc output_slew {inst} {
  set worst 0.0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      set slew [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slew_max]
      if {$slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}
estimate_parasitics -placement
set sized {}
foreach pass {1 2} {
  foreach inst $new_cells {
    if {[$inst findITerm GCLK] ne "NULL" || [output_slew $inst] <= $placed_slew_ns} {
      continue
    }
    set original [[$inst getMaster] getName]
    foreach master [larger_masters [$inst getMaster]] {
      replace_cell [$inst getName] [$master getName]
      if {[output_slew $inst] <= $placed_slew_ns} {
        break
      }
    }
    if {[[$inst getMaster] getName] ne $original && ![dict exists $sized [$inst getName]]} {
      dict set sized [$inst getName] $original
    }
  }
}
set still_over 0
foreach inst $new_cells {
  if {[output_slew $inst] > $placed_slew_ns} {
    incr still_over
  }
}
puts "Placed sizing: [dict size $sized] new cells sized up, $still_over still over $placed_slew_ns ns"

# New cells and spares legalized with the fill in the macros' channels kept,
# every other cell locked
# The grid above keeps the first places out of the channels, but legalization
# takes the nearest free sites, and those lay in the channels, where 1.0 has
# fewer cells and more fill. In build j it pushed some new cells to 10 um over
# bank 3, and detailed routing took one of their nets 820 um round for a
# 100 um span (1.8 ns of slew). Placement blockages there fail the check of
# every 1.0 cell under them (DPL-0004, build m), so the channels keep their
# fill instead. A channel where a grid had to stay (the spares of replay 2,
# between its SRAMs) gives its fill way as before.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set keepouts [channel_keepouts]
set filled_channels {}
foreach keepout $keepouts {
  lassign $keepout x_min y_min x_max y_max
  set open 0
  foreach grid $grids_in_channels {
    lassign $grid left bottom right top
    if {$left < $x_max && $right > $x_min && $bottom < $y_max && $top > $y_min} {
      set open 1
    }
  }
  if {!$open} {
    lappend filled_channels $keepout
  }
}
puts "Channels that keep their fill in legalization: [llength $filled_channels] of [llength $keepouts]"
# The clock groups first, each packed into the free sites nearest its middle
# In build q the four groups, legalized with the other 350 new cells, took
# sites over up to 40 x 68 um (carrier 3's clock pins: 156.7 ps at tt).
# Legalized alone, one group after the other, they spread further (53 x 117
# um, build r): round the register file about half of every 32 um square is
# fill, but in pieces, and a flop needs 11.5 um of free row. So the runs of
# fill and decap in the rows within group_reach_um of a group's middle are
# listed, and each cell, the gate first and then the largest flops, takes
# the place in a run nearest that middle; the fill under it goes, and the
# runs left over serve the next group. Runs in the channels that keep
# their fill are left out. Packed at their registers' middle, the groups
# still took up to 66 x 52 um (build s), so the middle is searched too.
set group_reach_um 60.0
# Fill and decap within reach of a point, by row: a dict of row to {left right inst}
proc spacers_near {x y reach} {
  set block [ord::get_db_block]
  set rows {}
  foreach row [$block getRows] {
    if {abs([[$row getBBox] yMin] - $y) <= $reach} {
      dict set rows [[$row getBBox] yMin] $row
    }
  }
  set spacers {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      continue
    }
    set box [$inst getBBox]
    if {abs([$box xMin] - $x) > $reach || ![dict exists $rows [$box yMin]]} {
      continue
    }
    dict lappend spacers [dict get $rows [$box yMin]] [list [$box xMin] [$box xMax] $inst]
  }
  return $spacers
}
# Runs of abutting fill and decap, as {row left right}, outside the boxes given
proc free_runs {spacers kept_boxes} {
  set runs {}
  dict for {row pieces} $spacers {
    set row_box [$row getBBox]
    set merged {}
    foreach piece [lsort -integer -index 0 $pieces] {
      lassign $piece left right
      if {[llength $merged] && [lindex $merged end 1] == $left} {
        lset merged end 1 $right
      } else {
        lappend merged [list $left $right]
      }
    }
    foreach run $merged {
      lassign $run left right
      set in_channel 0
      foreach kept $kept_boxes {
        lassign $kept x_min y_min x_max y_max
        if {$left < $x_max && $right > $x_min && [$row_box yMin] < $y_max && [$row_box yMax] > $y_min} {
          set in_channel 1
        }
      }
      if {!$in_channel} {
        lappend runs [list $row $left $right]
      }
    }
  }
  return $runs
}
# Places for the cells in order, each in the run nearest the point; returns
# the half perimeter of the cells' box and the places as {inst row x}
proc plan_group {runs order x y} {
  set places {}
  set xs {}
  set ys {}
  foreach inst $order {
    set width [[$inst getMaster] getWidth]
    set best ""
    set index 0
    foreach run $runs {
      lassign $run row left right
      if {$right - $left >= $width} {
        set site [[$row getSite] getWidth]
        set row_x [lindex [$row getOrigin] 0]
        set row_y [[$row getBBox] yMin]
        set place [expr {$row_x + (($x - $width / 2 - $row_x) / $site) * $site}]
        set place [expr {max($left, min($right - $width, $place))}]
        set distance [expr {abs($place + $width / 2 - $x) + abs($row_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $index $place $row_y]
        }
      }
      incr index
    }
    if {$best eq ""} {
      return ""
    }
    lassign $best distance index place row_y
    lassign [lindex $runs $index] row left right
    lappend places [list $inst $row $place]
    lappend xs $place [expr {$place + $width}]
    lappend ys $row_y [expr {$row_y + [[$inst getMaster] getHeight]}]
    set runs [lreplace $runs $index $index [list $row $left $place] [list $row [expr {$place + $width}] $right]]
  }
  set half_perimeter [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [list $half_perimeter $places]
}
# The group goes where its cells pack tightest: middles on a group_step_um
# grid within group_search_um of its registers' middle are tried, each
# costed by the cells' half perimeter and a fifth of its distance.
set group_search_um 90.0
set group_step_um 15.0
proc pack_group {members kept_boxes} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set search [expr {round($::group_search_um * $dbu)}]
  set step [expr {round($::group_step_um * $dbu)}]
  set reach [expr {round($::group_reach_um * $dbu)}]
  lassign [[lindex $members 0] getLocation] x y
  set spacers [spacers_near $x $y [expr {$search + $reach}]]
  set smallest [tcl::mathfunc::min {*}[lmap member $members {[$member getMaster] getWidth}]]
  set runs [lmap run [free_runs $spacers $kept_boxes] {
    expr {[lindex $run 2] - [lindex $run 1] >= $smallest ? $run : [continue]}
  }]
  set order [concat [lrange $members 0 0] [lmap entry [lsort -integer -decreasing -index 0 \
    [lmap member [lrange $members 1 end] {list [[$member getMaster] getWidth] $member}]] {lindex $entry 1}]]
  set best ""
  for {set dx -$search} {$dx <= $search} {incr dx $step} {
    for {set dy -$search} {$dy <= $search} {incr dy $step} {
      set plan [plan_group $runs $order [expr {$x + $dx}] [expr {$y + $dy}]]
      if {$plan eq ""} {
        continue
      }
      set cost [expr {[lindex $plan 0] + (abs($dx) + abs($dy)) / 5.0}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost {*}$plan]
      }
    }
  }
  if {$best eq ""} {
    error "no free runs within $::group_search_um um for the group of [[lindex $members 0] getName]"
  }
  foreach entry [lindex $best 2] {
    lassign $entry inst row place
    set width [[$inst getMaster] getWidth]
    set kept {}
    foreach piece [dict get $spacers $row] {
      lassign $piece piece_left piece_right spacer
      if {$piece_left < $place + $width && $piece_right > $place} {
        odb::dbInst_destroy $spacer
      } else {
        lappend kept $piece
      }
    }
    dict set spacers $row $kept
    $inst setOrient [$row getOrient]
    $inst setLocation $place [[$row getBBox] yMin]
    $inst setPlacementStatus PLACED
  }
}
set grouped [concat {*}$clock_groups]
set others [lmap inst [concat $new_cells $spares] {expr {$inst in $grouped ? [continue] : $inst}}]
foreach members $clock_groups {
  pack_group $members $filled_channels
  set xs {}
  set ys {}
  foreach member $members {
    set box [$member getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  puts [format "Clock group of %s: %d cells in %.1f x %.1f um" [[lindex $members 0] getName] [llength $members] \
    [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]] \
    [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]]
}
lassign [legalize_with_room $others $filled_channels] removed_fill fill_reach_um
set in_channels 0
foreach inst $new_cells {
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout x_min y_min x_max y_max
    if {[$box xMax] > $x_min && [$box xMin] < $x_max && [$box yMax] > $y_min && [$box yMin] < $y_max} {
      incr in_channels
      break
    }
  }
}
if {$in_channels} {
  error "$in_channels new cells were legalized into the macros' channels"
}

# New clock sinks on the nearest leaves of their tree
# The patch hangs each new register on the leaf of its nearest ungated
# register, and the grid then spreads them. On three clkbuf_16 leaves (build
# 048a) the loads spanned up to 180 um and the sign-off command read 201 ps of
# clock slew at tt (limit 150). Sixteen clkbuf_8 leaves of their own (build
# 048b) loaded the net above them to 1.02 ns of slew, and the port registers
# under it came 0.515 ns late (limit 0.5). Each new sink is now moved to the
# nearest leaf buffer of the same tree, nearest pairs first, at most
# leaf_new_sinks to a leaf. 1.0's leaves near the patch drive 6 to 13 sinks.
set leaf_new_sinks 8
set tree_leaves {}
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_leaf_\d+_(.+)$} [$inst getName] -> tree]} {
    dict lappend tree_leaves $tree $inst
  }
}
set leaf_pairs {}
set new_sinks {}
foreach inst $new_cells {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  set driver [[$clock_pin getNet] getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^clkbuf_leaf_\d+_(.+)$} [[$driver getInst] getName] -> tree]} {
    continue
  }
  lappend new_sinks $clock_pin
  lassign [location $inst] x y
  foreach leaf [dict get $tree_leaves $tree] {
    lassign [location $leaf] leaf_x leaf_y
    lappend leaf_pairs [list [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}] $clock_pin $leaf]
  }
}
set leaf_joins {}
set sink_leaf {}
foreach pair [lsort -integer -index 0 $leaf_pairs] {
  lassign $pair distance clock_pin leaf
  if {[dict exists $sink_leaf $clock_pin]
      || ([dict exists $leaf_joins $leaf] && [llength [dict get $leaf_joins $leaf]] >= $leaf_new_sinks)} {
    continue
  }
  dict set sink_leaf $clock_pin $leaf
  dict lappend leaf_joins $leaf [ord::dbu_to_microns $distance]
  $clock_pin disconnect
  $clock_pin connect [[$leaf findITerm X] getNet]
}
if {[dict size $sink_leaf] != [llength $new_sinks]} {
  error "[expr {[llength $new_sinks] - [dict size $sink_leaf]}] new clock sinks found no leaf"
}
set leaf_farthest_um 0.0
dict for {leaf distances} $leaf_joins {
  set farthest [tcl::mathfunc::max {*}$distances]
  set leaf_farthest_um [expr {max($leaf_farthest_um, $farthest)}]
  puts [format "Leaf %s: %d new sinks, the farthest %.1f um from it" [$leaf getName] [llength $distances] $farthest]
}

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
# Scan enables on the nearest buffered copy of the scan_en port's net, as the
# clock gates' are: on the port's own net (build f) the enables of the 36 new
# flops stretched it over 990 um, routed again whole.
set scan_enable_copies {}
foreach net [chain_copies [[$block findBTerm scan_en] getNet]] {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCE"} {
      lappend scan_enable_copies [list $net {*}[location [$iterm getInst]]]
    }
  }
}
proc nearest_scan_enable {inst} {
  lassign [location $inst] x y
  set best ""
  foreach entry $::scan_enable_copies {
    lassign $entry net sink_x sink_y
    set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}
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
    [$nearest findITerm SCE] connect [nearest_scan_enable $nearest]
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
puts $report "new_cells_sized [dict size $sized]"
puts $report "new_cells_over_placed_slew $still_over"
puts $report "new_flops_stitched $stitched"
puts $report "clock_leaves_joined [dict size $leaf_joins]"
puts $report "clock_sinks_moved [llength $new_sinks]"
puts $report [format "clock_sink_farthest_um %.1f" $leaf_farthest_um]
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
