# Floorplan and scan targets of the top and bank, as make floorplan-check runs them

source [file join [file dirname [info script]] spare_flops.tcl]

# Each level is checked in an OpenROAD session of its own
if {![info exists ::env(FLOORPLAN_LEVEL)]} {
  set status 0
  foreach level {acq_top acq_bank} {
    set ::env(FLOORPLAN_LEVEL) $level
    if {[catch {exec openroad -exit -no_init -no_splash [info script] >@ stdout 2>@ stderr}]} {
      set status 1
    }
  }
  puts [expr {$status ? "Floorplan check failed" : "Floorplan check passed"}]
  exit $status
}
set level $::env(FLOORPLAN_LEVEL)

# Databases, and an edit of the top's copy in memory for the bad inputs
# FLOORPLAN_STAGE=6_final judges the final layouts instead of the placed ones.
set build [expr {[info exists ::env(FLOORPLAN_BUILD)] ? $::env(FLOORPLAN_BUILD) : "build"}]
set stage [expr {[info exists ::env(FLOORPLAN_STAGE)] ? $::env(FLOORPLAN_STAGE) : "3_place"}]
set top_db [expr {[info exists ::env(FLOORPLAN_TOP_DB)] ? $::env(FLOORPLAN_TOP_DB) : "$build/acq_top/$stage.odb"}]
set bank_db [expr {[info exists ::env(FLOORPLAN_BANK_DB)] ? $::env(FLOORPLAN_BANK_DB) : "$build/acq_bank/$stage.odb"}]

# Planned figures
set sram_edge_clearance 40.0
set sram_channel 60.0
set bank_channel_max 40.0
set pin_clearance 40.0
set dout_distance_max 100.0
set chain_length_max 1000
set signal_layer_max met4
set pin_groups {
  west {sym*}
  notch {vit*}
  south {lock* ring_* scan_* test_mode clk_* rst_*}
}

# Verdicts
# A miss whose key (floorplan/LEVEL/ITEM) stands in signoff/pending is shown
# but does not fail, and a pending row whose item passes fails until it goes.
set failures 0
set waived 0
set pending {}
if {[file exists signoff/pending]} {
  set channel [open signoff/pending r]
  foreach line [split [read $channel] "\n"] {
    set key [lindex [split [string trim $line]] 0]
    if {[string match floorplan/* $key]} {
      dict set pending $key [string trim [string range [string trim $line] [string length $key] end]]
    }
  }
  close $channel
}
set judged {}

proc judge {level item passed summary} {
  global failures waived pending judged
  set key floorplan/$level/$item
  lappend judged $key
  if {$passed && [dict exists $pending $key]} {
    puts [format "FAIL     %-8s %-15s %s (passes, so its pending row must go)" $level $item $summary]
    incr failures
  } elseif {$passed} {
    puts [format "PASS     %-8s %-15s %s" $level $item $summary]
  } elseif {[dict exists $pending $key]} {
    puts [format "PENDING  %-8s %-15s %s (%s)" $level $item $summary [dict get $pending $key]]
    incr waived
  } else {
    puts [format "FAIL     %-8s %-15s %s" $level $item $summary]
    incr failures
  }
}

proc detail {text} {
  puts "           $text"
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# Settings of a level, read from its setup file in an interpreter of their own
proc settings_of {level} {
  set reader [interp create]
  $reader eval [list source flow/$level/setup.tcl]
  set values {}
  foreach name {utilization min_routing_layer max_routing_layer scan_chains} {
    dict set values $name [$reader eval [list set $name]]
  }
  interp delete $reader
  return $values
}

proc polygon_points {polygon} {
  set points {}
  set vector [$polygon getPoints]
  for {set index 0} {$index < [$vector size]} {incr index} {
    set point [$vector get $index]
    lappend points [list [microns [$point getX]] [microns [$point getY]]]
  }
  return $points
}

proc polygon_area {points} {
  set sum 0.0
  set count [llength $points]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $points $index] x1 y1
    lassign [lindex $points [expr {($index + 1) % $count}]] x2 y2
    set sum [expr {$sum + $x1 * $y2 - $x2 * $y1}]
  }
  return [expr {abs($sum) / 2.0}]
}

proc polygon_edges {points} {
  set edges {}
  set count [llength $points]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $points $index] x1 y1
    lassign [lindex $points [expr {($index + 1) % $count}]] x2 y2
    if {$x1 != $x2 || $y1 != $y2} {
      lappend edges [list [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]]
    }
  }
  return $edges
}

proc inside_polygon {points x y} {
  set inside 0
  set count [llength $points]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $points $index] x1 y1
    lassign [lindex $points [expr {($index + 1) % $count}]] x2 y2
    if {($y1 > $y) != ($y2 > $y) && $x < $x1 + ($y - $y1) * ($x2 - $x1) / ($y2 - $y1)} {
      set inside [expr {!$inside}]
    }
  }
  return $inside
}

# Distance from one side of a box to the core boundary, straight outwards
proc side_clearance {box side edges} {
  lassign $box left bottom right top
  set clearance 1e9
  foreach edge $edges {
    lassign $edge x1 y1 x2 y2
    set horizontal [expr {$y1 == $y2}]
    switch $side {
      north {
        if {$horizontal && $y1 >= $top && $x1 < $right && $x2 > $left} {
          set clearance [expr {min($clearance, $y1 - $top)}]
        }
      }
      south {
        if {$horizontal && $y1 <= $bottom && $x1 < $right && $x2 > $left} {
          set clearance [expr {min($clearance, $bottom - $y1)}]
        }
      }
      east {
        if {!$horizontal && $x1 >= $right && $y1 < $top && $y2 > $bottom} {
          set clearance [expr {min($clearance, $x1 - $right)}]
        }
      }
      west {
        if {!$horizontal && $x1 <= $left && $y1 < $top && $y2 > $bottom} {
          set clearance [expr {min($clearance, $left - $x1)}]
        }
      }
    }
  }
  return $clearance
}

# Sides of a placed macro that carry signal pins
proc pin_sides {inst} {
  lassign [box_microns [$inst getBBox]] left bottom right top
  set sides {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [box_microns [$iterm getBBox]] x1 y1 x2 y2
    if {$y2 >= $top - 1.5} {
      lappend sides north
    } elseif {$y1 <= $bottom + 1.5} {
      lappend sides south
    } elseif {$x1 <= $left + 1.5} {
      lappend sides west
    } elseif {$x2 >= $right - 1.5} {
      lappend sides east
    }
  }
  return [lsort -unique $sides]
}

proc macros {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

proc is_sram {inst} {
  return [string match sky130_sram_* [[$inst getMaster] getName]]
}

proc core_points {} {
  set block [ord::get_db_block]
  if {[catch {polygon_points [$block getCoreAreaPolygon]} points] || [llength $points] < 4} {
    lassign [box_microns [$block getCoreArea]] left bottom right top
    set points [list [list $left $bottom] [list $right $bottom] [list $right $top] [list $left $top]]
  }
  return $points
}

proc die_points {} {
  set block [ord::get_db_block]
  if {[catch {polygon_points [$block getDieAreaPolygon]} points] || [llength $points] < 4} {
    lassign [box_microns [$block getDieArea]] left bottom right top
    set points [list [list $left $bottom] [list $right $bottom] [list $right $top] [list $left $top]]
  }
  return $points
}

# Utilization
# Cells, diodes, taps and macros over the core's own outline (the L at the
# top), held to the target itself. The outline's derivation has already taken
# the taps' share out of the target, so they get no allowance here. Fill and
# decap cells only fill the rows that are left, and are not counted.
#
# The same target holds at every stage. An unrouted database has not yet
# grown by the clock tree, repair, diodes and the post-route ECO (run 038's
# top went from 44.27% placed to 45.01% final), so a pass there only shows
# that placement left room. The final database decides the target.
proc check_utilization {level target} {
  set block [ord::get_db_block]
  set cell_area 0.0
  set tap_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      set tap_area [expr {$tap_area + $area}]
    } elseif {[$master getType] ne "CORE_SPACER"} {
      set cell_area [expr {$cell_area + $area}]
    }
  }

  set routed 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }

  set core_area [polygon_area [core_points]]
  set used [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
  set target_percent [expr {100.0 * $target}]
  judge $level utilization [expr {$used <= $target_percent}] \
    [format "%.3f%% of a %.0f um2 core, target %.0f%%, %s database" \
      $used $core_area $target_percent [expr {$routed ? "routed" : "unrouted"}]]
  detail [format "cells and diodes %.0f um2, taps %.0f um2, macros %.0f um2" $cell_area $tap_area $macro_area]
  if {!$routed} {
    detail "the layout still grows after this stage, and only the final database decides the target"
  }
}

# Cells spread over the whole core
# Cell area (taps, fill and decap left out) in each quarter of the core
# along its long side, against the core's mean. A quarter below 70% of the
# mean shows cells packed toward one end of the outline.
set spread_min 0.70
proc check_spread {level} {
  global spread_min
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set tall [expr {[$core dy] >= [$core dx]}]
  set low [expr {$tall ? [$core yMin] : [$core xMin]}]
  set span [expr {double($tall ? [$core dy] : [$core dx]) / 4}]
  set areas {0.0 0.0 0.0 0.0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || ![$inst isPlaced]} {
      continue
    }
    if {[string match "*decap*" [$master getName]] || [string match "*fill*" [$master getName]]} {
      continue
    }
    set box [$inst getBBox]
    set middle [expr {$tall ? ([$box yMin] + [$box yMax]) / 2.0 : ([$box xMin] + [$box xMax]) / 2.0}]
    set quarter [expr {min(3, max(0, int(($middle - $low) / $span)))}]
    lset areas $quarter [expr {[lindex $areas $quarter] + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set quarter_area [expr {[microns [$core dx]] * [microns [$core dy]] / 4}]
  set densities [lmap area $areas {expr {$area / $quarter_area}}]
  set mean [expr {([tcl::mathop::+ {*}$densities]) / 4}]
  set emptiest [tcl::mathfunc::min {*}$densities]
  set fullest [tcl::mathfunc::max {*}$densities]
  judge $level spread [expr {$emptiest >= $spread_min * $mean}] \
    [format "quarters from the [expr {$tall ? "south" : "west"}] %s, emptiest %.1f%% and fullest %.1f%%, mean %.1f%%, limit %.0f%% of the mean" \
      [join [lmap density $densities {format %.1f%% [expr {100 * $density}]}] " "] \
      [expr {100 * $emptiest}] [expr {100 * $fullest}] [expr {100 * $mean}] [expr {100 * $spread_min}]]
}

# Clearance to the core edge
# SRAMs keep 40 um on every side, since each side has pins. A bank may sit
# flush on its pinless sides and keeps 40 um on the sides with pins.
proc check_clearances {level} {
  global sram_edge_clearance pin_clearance
  set points [core_points]
  set edges [polygon_edges $points]
  set misses {}
  foreach inst [macros] {
    set box [box_microns [$inst getBBox]]
    lassign $box left bottom right top
    set inside [inside_polygon $points [expr {($left + $right) / 2}] [expr {($bottom + $top) / 2}]]
    foreach point $points {
      lassign $point x y
      if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
        set inside 0
      }
    }
    set sides [pin_sides $inst]
    set figures {}
    set worst 1e9
    foreach side {north south east west} {
      set clearance [side_clearance $box $side $edges]
      set needed [expr {[is_sram $inst] ? $sram_edge_clearance : ($side in $sides ? $pin_clearance : 0.0)}]
      lappend figures [format "%s %.1f" $side $clearance]
      if {$clearance < $needed || !$inside} {
        lappend misses "[$inst getName] $side [format %.1f $clearance] um (needs $needed)"
      }
      set worst [expr {min($worst, $clearance)}]
    }
    if {!$inside} {
      lappend misses "[$inst getName] lies outside the core"
    }
    detail "[$inst getName]: [join $figures {, }] um"
  }
  judge $level clearance [expr {[llength $misses] == 0}] \
    "[llength [macros]] macros, [llength $misses] misses[expr {[llength $misses] ? ": [join $misses {; }]" : ""}]"
}

# Channels between facing macros
proc check_channels {level} {
  global sram_channel bank_channel_max
  set all [macros]
  set misses {}
  set count 0
  foreach first $all {
    foreach second $all {
      if {$first eq $second || [$first getName] > [$second getName]} {
        continue
      }
      lassign [box_microns [$first getBBox]] l1 b1 r1 t1
      lassign [box_microns [$second getBBox]] l2 b2 r2 t2
      if {$l1 < $r2 && $l2 < $r1 && $b1 < $t2 && $b2 < $t1} {
        lappend misses "[$first getName] overlaps [$second getName]"
        continue
      }
      if {$l1 < $r2 && $l2 < $r1} {
        set gap [expr {max($b2 - $t1, $b1 - $t2)}]
        set channel [list [expr {max($l1, $l2)}] [expr {min($t1, $t2)}] [expr {min($r1, $r2)}] [expr {max($b1, $b2)}]]
      } elseif {$b1 < $t2 && $b2 < $t1} {
        set gap [expr {max($l2 - $r1, $l1 - $r2)}]
        set channel [list [expr {min($r1, $r2)}] [expr {max($b1, $b2)}] [expr {max($l1, $l2)}] [expr {min($t1, $t2)}]]
      } else {
        continue
      }
      lassign $channel cl cb cr ct
      set blocked 0
      foreach other $all {
        if {$other eq $first || $other eq $second} {
          continue
        }
        lassign [box_microns [$other getBBox]] ol ob or ot
        if {$ol < $cr && $cl < $or && $ob < $ct && $cb < $ot} {
          set blocked 1
        }
      }
      if {$blocked} {
        continue
      }
      incr count
      set pair "[$first getName] to [$second getName]"
      if {[is_sram $first] || [is_sram $second]} {
        detail [format "%s: %.1f um (at least %.0f)" $pair $gap $sram_channel]
        if {$gap < $sram_channel} {
          lappend misses [format "%s %.1f um" $pair $gap]
        }
      } else {
        detail [format "%s: %.1f um (at most %.0f)" $pair $gap $bank_channel_max]
        if {$gap > $bank_channel_max} {
          lappend misses [format "%s %.1f um" $pair $gap]
        }
      }
    }
  }
  judge $level channels [expr {[llength $misses] == 0}] \
    "$count channels, [llength $misses] misses[expr {[llength $misses] ? ": [join $misses {; }]" : ""}]"
}

# Orientation as planned
# Banks and score SRAMs stand in R0. The replay SRAMs form two rows, the lower
# in R0 and the upper in MX, so that each row's dout1 pins face the channel
# between them.
proc dout1_side {inst} {
  lassign [box_microns [$inst getBBox]] left bottom right top
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq "dout1\[0\]"} {
      lassign [box_microns [$iterm getBBox]] x1 y1 x2 y2
      return [expr {$y2 >= $top - 1.5 ? "north" : ($y1 <= $bottom + 1.5 ? "south" : "other")}]
    }
  }
  return none
}

proc check_orientation {level} {
  set misses {}
  set replays {}
  foreach inst [macros] {
    set master [[$inst getMaster] getName]
    set orient [$inst getOrient]
    if {$master eq "sky130_sram_2kbyte_1rw1r_32x512_8"} {
      lappend replays [list $inst [microns [[$inst getBBox] yMin]]]
      continue
    }
    detail "[$inst getName]: $orient"
    if {$orient ne "R0"} {
      lappend misses "[$inst getName] $orient"
    }
  }
  if {[llength $replays] != 4} {
    lappend misses "[llength $replays] replay SRAMs, not 4"
  }
  set rank 0
  foreach entry [lsort -real -index 1 $replays] {
    set inst [lindex $entry 0]
    set orient [$inst getOrient]
    set planned [expr {$rank < 2 ? "R0" : "MX"}]
    set facing [expr {$rank < 2 ? "north" : "south"}]
    set side [dout1_side $inst]
    detail "[$inst getName]: $orient, dout1 on the $side edge"
    if {$orient ne $planned || $side ne $facing} {
      lappend misses "[$inst getName] $orient with dout1 $side (planned $planned, $facing)"
    }
    incr rank
  }
  judge $level orientation [expr {[llength $misses] == 0}] \
    "[llength [macros]] macros, [llength $misses] misses[expr {[llength $misses] ? ": [join $misses {; }]" : ""}]"
}

# Pin sides
proc edge_of {box edges} {
  lassign $box x1 y1 x2 y2
  foreach {name edge} $edges {
    lassign $edge ex1 ey1 ex2 ey2
    if {$ey1 == $ey2 && ($y1 == $ey1 || $y2 == $ey1) && $x1 >= $ex1 && $x2 <= $ex2} {
      return $name
    }
    if {$ex1 == $ex2 && ($x1 == $ex1 || $x2 == $ex1) && $y1 >= $ey1 && $y2 <= $ey2} {
      return $name
    }
  }
  return none
}

proc named_die_edges {} {
  set points [die_points]
  lassign [box_microns [[ord::get_db_block] getDieArea]] left bottom right top
  set named {}
  foreach edge [polygon_edges $points] {
    lassign $edge x1 y1 x2 y2
    if {$x1 == $x2} {
      set name [expr {$x1 == $left ? "west" : ($x1 == $right ? "east" : "notch")}]
    } else {
      set name [expr {$y1 == $bottom ? "south" : ($y1 == $top ? "north" : "notch")}]
    }
    lappend named $name $edge
  }
  return $named
}

proc check_pin_sides {level groups} {
  global signal_layer_max
  set edges [named_die_edges]
  set top_level [[[ord::get_db_tech] findLayer $signal_layer_max] getRoutingLevel]
  set misses {}
  set counts {}
  set layers {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set wanted none
    foreach {edge patterns} $groups {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set wanted $edge
        }
      }
    }
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
      lappend misses "$name unplaced"
      continue
    }
    foreach pin $pins {
      foreach box [$pin getBoxes] {
        set layer [$box getTechLayer]
        dict incr layers [$layer getName]
        if {[$layer getRoutingLevel] > $top_level} {
          lappend misses "$name on [$layer getName]"
        }
        set edge [edge_of [box_microns $box] $edges]
        dict incr counts "$wanted $edge"
        if {$edge ne $wanted} {
          lappend misses "$name on the $edge edge (planned $wanted)"
        }
      }
    }
  }
  dict for {key count} $counts {
    lassign $key wanted edge
    detail "$count pins planned $wanted, on $edge"
  }
  detail "layers: $layers"
  judge $level pin_sides [expr {[llength $misses] == 0}] \
    "[llength $misses] misses[expr {[llength $misses] ? ": [join [lrange $misses 0 9] {; }]" : ""}]"
}

# Read data capture
# Every dout net has the macro pin and exactly one flop's D pin, which lies
# within 100 um of it (Manhattan, pin center to pin center).
proc check_dout {level} {
  global dout_distance_max
  set nets 0
  set worst 0.0
  set worst_name ""
  set misses {}
  foreach inst [macros] {
    if {![is_sram $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![regexp {^dout[01]\[} $pin]} {
        continue
      }
      set label "[$inst getName]/$pin"
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend misses "$label unconnected"
        continue
      }
      incr nets
      set sinks {}
      foreach other [$net getITerms] {
        if {$other ne $iterm} {
          lappend sinks $other
        }
      }
      if {[llength $sinks] != 1 || [llength [$net getBTerms]] != 0} {
        lappend misses "$label drives [llength $sinks] pins and [llength [$net getBTerms]] ports"
        continue
      }
      set sink [lindex $sinks 0]
      set sink_master [[$sink getInst] getMaster]
      if {![$sink_master isSequential] || [[$sink getMTerm] getName] ne "D"} {
        lappend misses "$label drives [[$sink getInst] getName]/[[$sink getMTerm] getName] ([$sink_master getName])"
        continue
      }
      lassign [box_microns [$iterm getBBox]] x1 y1 x2 y2
      lassign [box_microns [$sink getBBox]] x3 y3 x4 y4
      set distance [expr {abs(($x1 + $x2 - $x3 - $x4) / 2) + abs(($y1 + $y2 - $y3 - $y4) / 2)}]
      if {$distance > $worst} {
        set worst $distance
        set worst_name "$label to [[$sink getInst] getName]"
      }
      if {$distance > $dout_distance_max} {
        lappend misses [format "%s %.1f um" $label $distance]
      }
    }
  }
  detail [format "farthest: %s, %.1f um" $worst_name $worst]
  judge $level dout_capture [expr {[llength $misses] == 0 && $nets == 384}] \
    [format "%d dout nets (384 planned), farthest flop %.1f um (at most %.0f), %d misses%s" \
      $nets $worst $dout_distance_max [llength $misses] \
      [expr {[llength $misses] ? ": [join [lrange $misses 0 9] {; }]" : ""}]]
}

# Routing layers in the settings
proc check_layers {level settings} {
  global signal_layer_max
  set tech [ord::get_db_tech]
  set highest [dict get $settings max_routing_layer]
  set passed [expr {[[$tech findLayer $highest] getRoutingLevel] <= [[$tech findLayer $signal_layer_max] getRoutingLevel]}]
  judge $level routing_layers $passed \
    "signals on [dict get $settings min_routing_layer] to $highest (at most $signal_layer_max)"
}

# Scan chains
# A chain is traced from its scan_in port through buffers, scan flops (SCD in,
# Q out), lockup latches and the chains of a hardened block, to a scan_out port.
proc driven_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc output_net {inst} {
  set q [$inst findITerm Q]
  if {$q ne "NULL" && [$q getNet] ne "NULL"} {
    return [$q getNet]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc is_buffer {master} {
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      incr outputs
    }
  }
  return [expr {![$master isSequential] && ![$master isBlock] && $inputs == 1 && $outputs == 1}]
}

# Next scan element after a net, searched through buffer trees: a scan flop's
# SCD pin, a lockup latch, a block's scan_in pin or a scan_out port
proc next_in_chain {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 12 && [llength $nets]} {incr depth} {
    set found {}
    set deeper {}
    foreach current $nets {
      foreach bterm [$current getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
          lappend found [list port $bterm]
        }
      }
      foreach iterm [driven_pins $current] {
        set master [[$iterm getInst] getMaster]
        set pin [[$iterm getMTerm] getName]
        if {[$master isSequential] && $pin eq "SCD"} {
          lappend found [list flop $iterm]
        } elseif {[$master isBlock] && [string match scan_in* $pin]} {
          lappend found [list block $iterm]
        } elseif {[string match *__dlx* [$master getName]] && $pin eq "D"} {
          lappend found [list latch $iterm]
        } elseif {[is_buffer $master]} {
          set output [output_net [$iterm getInst]]
          if {$output ne "NULL"} {
            lappend deeper $output
          }
        }
      }
    }
    if {[llength $found]} {
      return $found
    }
    set nets $deeper
  }
  return {}
}

proc trace_chain {start_net} {
  set net $start_net
  set flops 0
  set blocks {}
  set seen {}
  while 1 {
    if {[dict exists $seen $net]} {
      return [list loop $flops $blocks]
    }
    dict set seen $net 1
    set found [next_in_chain $net]
    if {[llength $found] != 1} {
      return [list [expr {[llength $found] ? "branches" : "open"}] $flops $blocks]
    }
    lassign [lindex $found 0] kind object
    switch $kind {
      port {
        return [list [$object getName] $flops $blocks]
      }
      flop {
        incr flops
        set net [output_net [$object getInst]]
      }
      latch {
        set net [output_net [$object getInst]]
      }
      block {
        set inst [$object getInst]
        lappend blocks [$inst getName]
        regexp {\[(\d+)\]} [[$object getMTerm] getName] -> index
        set net [[$inst findITerm "scan_out\[$index\]"] getNet]
      }
    }
    if {$net eq "NULL"} {
      return [list open $flops $blocks]
    }
  }
}

proc check_scan {level settings} {
  global chain_length_max
  set block [ord::get_db_block]
  set wanted [dict get $settings scan_chains]
  set scan_flops 0
  set spare_flops 0
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
      if {[is_unused_spare_flop $inst]} {
        incr spare_flops
        continue
      }
      incr scan_flops
    }
  }
  set chains 0
  set chained 0
  set longest 0
  set misses {}
  set unstitched 0
  for {set index 0} {$index < $wanted} {incr index} {
    set port [$block findBTerm "scan_in\[$index\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      incr unstitched
      continue
    }
    lassign [trace_chain [$port getNet]] end flops blocks
    detail "chain $index: scan_in\[$index\] to $end, $flops flops[expr {[llength $blocks] ? ", through $blocks" : ""}]"
    if {$end in {open loop branches}} {
      if {$flops == 0} {
        incr unstitched
      } else {
        lappend misses "chain $index ends $end after $flops flops"
      }
      continue
    }
    incr chains
    incr chained $flops
    set longest [expr {max($longest, $flops)}]
    if {$flops > $chain_length_max} {
      lappend misses "chain $index has $flops flops"
    }
    if {[llength $blocks]} {
      lappend misses "chain $index runs through $blocks"
    }
  }
  if {$unstitched == $wanted} {
    judge $level scan_chains 0 "not stitched yet: no chain from scan_in to scan_out, $scan_flops scan flops"
    return
  }
  if {$unstitched} {
    lappend misses "$unstitched of $wanted chains not stitched"
  }
  if {$chained != $scan_flops} {
    lappend misses "[expr {$scan_flops - $chained}] of $scan_flops scan flops on no chain"
  }
  judge $level scan_chains [expr {[llength $misses] == 0}] \
    "$chains chains of $wanted, longest $longest flops (at most $chain_length_max), $chained of $scan_flops scan flops[expr {$spare_flops ? " ($spare_flops unused spare flops apart)" : ""}][expr {[llength $misses] ? ": [join $misses {; }]" : ""}]"
}

# Bank chains at the top pass straight from their ports through the bank
proc check_bank_chains {level} {
  set block [ord::get_db_block]
  set misses {}
  for {set index 4} {$index < 20} {incr index} {
    set port [$block findBTerm "scan_in\[$index\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      lappend misses "scan_in\[$index\] unconnected"
      continue
    }
    lassign [trace_chain [$port getNet]] end flops blocks
    set bank "u_bank[expr {($index - 4) / 4}]"
    if {$end ne "scan_out\[$index\]" || $blocks ne [list $bank] || $flops != 0} {
      lappend misses "scan_in\[$index\] reaches $end through [expr {[llength $blocks] ? $blocks : "no bank"}] with $flops flops"
    }
  }
  judge $level bank_chains [expr {[llength $misses] == 0}] \
    "16 bank chains through their banks, [llength $misses] misses[expr {[llength $misses] ? ": [join [lrange $misses 0 5] {; }]" : ""}]"
}

proc check_top {} {
  global top_db pin_groups
  set settings [settings_of acq_top]
  read_db $top_db
  if {[info exists ::env(FLOORPLAN_EDIT)]} {
    puts "Edited with $::env(FLOORPLAN_EDIT)"
    source $::env(FLOORPLAN_EDIT)
  }
  puts "acq_top: $top_db"
  check_utilization acq_top [dict get $settings utilization]
  check_clearances acq_top
  check_channels acq_top
  check_orientation acq_top
  check_pin_sides acq_top $pin_groups
  check_dout acq_top
  check_layers acq_top $settings
  check_scan acq_top $settings
  check_bank_chains acq_top
}

proc check_bank {} {
  global bank_db
  set settings [settings_of acq_bank]
  read_db $bank_db
  puts "acq_bank: $bank_db"
  check_utilization acq_bank [dict get $settings utilization]
  check_spread acq_bank
  check_pin_sides acq_bank {north *}
  check_layers acq_bank $settings
  check_scan acq_bank $settings
}

if {[catch [string map {acq_ ""} check_$level] message]} {
  judge $level run 0 "the check could not run: $message"
}

# Pending rows of items that this check does not have
foreach key [dict keys $pending] {
  if {[string match floorplan/$level/* $key] && $key ni $judged} {
    puts "FAIL     pending row $key names no item of this check"
    incr failures
  }
}

puts "$level: [expr {$failures ? "$failures failed" : "passed"}][expr {$waived ? ", $waived pending" : ""}]"
exit [expr {$failures ? 1 : 0}]
