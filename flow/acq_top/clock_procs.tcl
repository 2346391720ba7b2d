# Top clock tree: procedures that the clock stage and the routing stage share

# Pin positions in um
proc pin_center {iterm_or_bterm} {
  set box [$iterm_or_bterm getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Functional scenes, named after their corner, sort ahead of the others
proc functional_first {first second} {
  global scene_corner
  set first_rank [expr {$first eq [dict get $scene_corner $first] ? 0 : 1}]
  set second_rank [expr {$second eq [dict get $scene_corner $second] ? 0 : 1}]
  if {$first_rank != $second_rank} {
    return [expr {$first_rank - $second_rank}]
  }
  return [string compare $first $second]
}

# Arrivals
# The arrival of the rising edge at a pin in each scene, midway between its
# early and late figure, in ns.
proc rise_arrival {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop\)} [$path tag] -> scene]} {
        dict lappend times $scene [$path arrival]
      }
    }
    $paths finish
  }
  # Each corner's arrival comes from its functional scene, or from another
  # mode's where case analysis stops the clock in functional use (behind the
  # MBIST's clock gates, for one).
  global scene_corner
  set arrival {}
  foreach scene [lsort -command functional_first [dict keys $times]] {
    set values [dict get $times $scene]
    set key [dict get $scene_corner $scene]
    if {![dict exists $arrival $key]} {
      dict set arrival $key [expr {1e9 * ([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}]
    }
  }
  return $arrival
}

proc mean_arrival {iterms} {
  set sums {}
  foreach iterm $iterms {
    dict for {scene time} [rise_arrival $iterm] {
      dict incr counts $scene
      if {![dict exists $sums $scene]} {
        dict set sums $scene 0.0
      }
      dict set sums $scene [expr {[dict get $sums $scene] + $time}]
    }
  }
  return [dict map {scene sum} $sums {expr {$sum / [dict get $counts $scene]}}]
}

# Arrivals are brought up to date on the parasitics that the stage has:
# placement in the clock stage, global routes in the routing stage. In the
# post-route ECO ("extracted") they stay as read from SPEF, and a net that an
# edit changes loses its extracted parasitics and counts its pins alone.
if {![info exists ::arrival_parasitics]} {
  set ::arrival_parasitics -placement
}
proc refresh_parasitics {} {
  if {$::arrival_parasitics ne "extracted"} {
    estimate_parasitics $::arrival_parasitics
  }
}
proc update_arrivals {} {
  propagate_all_clocks
  refresh_parasitics
  sta::worst_slack_cmd max
}


# Sinks of a clock net: register clock pins below it through buffers, and
# the clock gates that it feeds, where the search stops
proc tree_sinks {net} {
  set registers {}
  set gates {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match "*dlclkp*" [$master getName]]} {
      lappend gates $inst
    } elseif {[$master isSequential] || [$master isBlock]} {
      lappend registers $iterm
    } elseif {[set output [$inst getFirstOutput]] ne "NULL" && [$output getNet] ne "NULL"} {
      lassign [tree_sinks [$output getNet]] below_registers below_gates
      lappend registers {*}$below_registers
      lappend gates {*}$below_gates
    }
  }
  return [list $registers $gates]
}

# Delay cells
# Delay cells and clock buffers slow down from ff to ss by 2.5 to 2.9 times,
# about as much as the tree does, so a balance struck at ss holds at ff.
set delay_cells {
  sky130_fd_sc_hd__clkdlybuf4s50_1 0.75
  sky130_fd_sc_hd__clkdlybuf4s25_1 0.42
  sky130_fd_sc_hd__clkdlybuf4s15_1 0.28
  sky130_fd_sc_hd__clkbuf_1 0.12
}
set balance_tolerance 0.025

proc pin_names {iterms} {
  return [lmap iterm $iterms {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
}

# The largest cell that does not overshoot, or else the smallest where it
# still reduces the error, goes in front of the loads. Cells at or above
# the size limit are left out. Returns the new instance, or nothing.
proc insert_delay {load_iterms needed {limit ""}} {
  global delay_cells balance_tolerance
  set usable {}
  set allowed [expr {$limit eq ""}]
  foreach {cell delay} $delay_cells {
    if {$cell eq $limit} {
      set allowed 1
      continue
    }
    if {$allowed} {
      lappend usable $cell $delay
    }
  }
  set chosen ""
  foreach {cell delay} $usable {
    if {$delay <= $needed + $balance_tolerance} {
      set chosen $cell
      break
    }
  }
  if {$chosen eq "" && [llength $usable] && $delay < 2.0 * $needed - 0.01} {
    set chosen $cell
  }
  if {$chosen eq ""} {
    return ""
  }
  set load [lindex $load_iterms 0]
  lassign [pin_center $load] x y
  insert_buffer -net [[$load getNet] getName] -load_pins [pin_names $load_iterms] \
    -buffer_cell $chosen -location [list $x $y] -buffer_name clock_delay -net_name clk_core_delay
  return [[[$load getNet] getFirstOutput] getInst]
}

# A delay cell that overshot comes out again, its loads back on its input net
proc remove_delay {inst} {
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst getFirstOutput] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm isInputSignal]} {
      set name [lindex [pin_names [list $iterm]] 0]
      disconnect_pin [$output_net getName] $name
      connect_pin [$input_net getName] $name
    }
  }
  delete_instance [$inst getName]
  delete_net [$output_net getName]
  update_arrivals
}

# Balance: each entry names the pin in front of which delay goes, the pins
# whose mean arrival it moves, the pins whose mean arrival they should meet
# and an offset. A delay cell that leaves its entry further off than before
# comes out again, and only smaller ones are tried after it. Rounds go on
# until no entry changes.
proc balance {entries} {
  global slow_corner balance_tolerance
  set last {}
  set limit {}
  set inserted 0
  for {set round 0} {$round < 10} {incr round} {
    update_arrivals
    set changed 0
    set index 0
    foreach entry $entries {
      lassign $entry pad_pin moved reference offset
      set needed [expr {[dict get [mean_arrival $reference] $slow_corner] - $offset - [dict get [mean_arrival $moved] $slow_corner]}]
      if {[dict exists $last $index]} {
        lassign [dict get $last $index] cell before
        dict unset last $index
        if {abs($needed) > abs($before)} {
          dict set limit $index [[$cell getMaster] getName]
          remove_delay $cell
          incr inserted -1
          incr changed
          incr index
          continue
        }
      }
      if {$needed > $balance_tolerance} {
        set cell [insert_delay [list $pad_pin] $needed [expr {[dict exists $limit $index] ? [dict get $limit $index] : ""}]]
        if {$cell ne ""} {
          dict set last $index [list $cell $needed]
          incr inserted
          incr changed
        }
      }
      incr index
    }
    if {!$changed} {
      break
    }
    refresh_parasitics
  }
  return $inserted
}

proc nearest_net {nets x y} {
  set best ""
  set best_distance 1e9
  dict for {net place} $nets {
    lassign $place net_x net_y
    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

proc buffer_loads {iterms x y name} {
  insert_buffer -net [[[lindex $iterms 0] getNet] getName] -load_pins [pin_names $iterms] \
    -buffer_cell sky130_fd_sc_hd__clkbuf_16 -location [list $x $y] -buffer_name $name -net_name ${name}_net
  return [[[[lindex $iterms 0] getNet] getFirstOutput] getInst]
}

# A buffer in front of a group that comes out later than its target moves,
# with its input, one level up the tree, and stands beside the driver there
proc climb {entries} {
  global slow_corner balance_tolerance root_net
  for {set round 0} {$round < 4} {incr round} {
    update_arrivals
    set moves {}
    foreach entry $entries {
      lassign $entry pad_pin moved reference offset
      set late [expr {[dict get [mean_arrival $moved] $slow_corner] - [dict get [mean_arrival $reference] $slow_corner] + $offset}]
      set upper [[[[[$pad_pin getNet] getFirstOutput] getInst] findITerm A] getNet]
      if {$late > $balance_tolerance && $upper ne $root_net} {
        lappend moves $pad_pin $upper
      }
    }
    if {![llength $moves]} {
      break
    }
    foreach {pad_pin upper} $moves {
      set name [lindex [pin_names [list $pad_pin]] 0]
      disconnect_pin [[$pad_pin getNet] getName] $name
      connect_pin [$upper getName] $name
      lassign [pin_center [$upper getFirstOutput]] x y
      [$pad_pin getInst] setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    }
    refresh_parasitics
  }
}

# Facing registers: those that drive a bank's data inputs or take its
# outputs, with buffers between
proc facing_registers {bank} {
  set registers {}
  foreach iterm [$bank getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL" || [regexp {^(clk|rst|scan|test)} $pin]} {
      continue
    }
    set output [$iterm isOutputSignal]
    set nets [list [$iterm getNet]]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach other [$net getITerms] {
        set inst [$other getInst]
        if {$inst eq $bank || ($output ? ![$other isInputSignal] : ![$other isOutputSignal])} {
          continue
        }
        set master [$inst getMaster]
        if {[$master isSequential]} {
          dict set registers [$inst findITerm CLK] 1
        } elseif {[regexp {__(buf|clkbuf|dlygate|clkdlybuf)} [$master getName]]} {
          set next [expr {$output ? [$inst getFirstOutput] : [$inst findITerm A]}]
          if {[$next getNet] ne "NULL"} {
            lappend nets [$next getNet]
          }
        }
      }
    }
  }
  return [dict keys $registers]
}
