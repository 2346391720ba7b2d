# Top clock tree: split of clock nets whose loads stand far apart, for the
# post-route ECO (flow/acq_top/eco_edits.tcl); uses clock_procs.tcl
#
# A leaf whose registers stand on both sides of an SRAM is routed round it:
# in run 033, the leaves of the depuncture stage gates and of the BIST
# collars' gates, 5 to 7 loads spread over 500 to 930 um, came out at 0.22
# to 0.24 pF, and their register clock pins slewed up to 303 ps at tt
# against sign-off's 150 ps. The loads of such a net split in two at the
# widest gap along the longer side of their spread, again until each group
# spreads no more than the limit (half perimeter, um), and each group gets a
# buffer of its own at the load nearest its mean place. The long wire then
# runs to the group buffers' inputs, which are no register's clock pin. A
# net whose loads lie close together but far from their driver gets one
# buffer beside them. In the clock stage the split upset the routing stage's
# global routes and balance (run 035); in the post-route ECO the second
# round's extraction and repair see it.
# Width and height of the pins' centres, in um
proc pin_extent {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [pin_center $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
    [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

proc spread_of {iterms} {
  return [tcl::mathop::+ {*}[pin_extent $iterms]]
}

proc split_groups {iterms limit} {
  lassign [pin_extent $iterms] width height
  if {[llength $iterms] < 2 || $width + $height <= $limit} {
    return [list $iterms]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set ordered [lsort -real -index 0 [lmap iterm $iterms {list [lindex [pin_center $iterm] $axis] $iterm}]]
  set cut 1
  set widest -1.0
  for {set index 1} {$index < [llength $ordered]} {incr index} {
    set gap [expr {[lindex $ordered $index 0] - [lindex $ordered [expr {$index - 1}] 0]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $index
    }
  }
  set first {}
  set second {}
  foreach entry [lrange $ordered 0 [expr {$cut - 1}]] {
    lappend first [lindex $entry 1]
  }
  foreach entry [lrange $ordered $cut end] {
    lappend second [lindex $entry 1]
  }
  return [concat [split_groups $first $limit] [split_groups $second $limit]]
}

proc nearest_to_mean {iterms} {
  set places [lmap iterm $iterms {pin_center $iterm}]
  set mean_x [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 0}]] / double([llength $places])}]
  set mean_y [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 1}]] / double([llength $places])}]
  return [lrange [lindex [lsort -real -index 0 [lmap place $places {
    list [expr {abs([lindex $place 0] - $mean_x) + abs([lindex $place 1] - $mean_y)}] {*}$place
  }]] 0] 1 2]
}

# Puts a clkbuf_8 in front of each group of loads of one net. Returns the
# number of buffers.
proc buffer_groups {groups} {
  set count 0
  foreach group $groups {
    insert_buffer -net [[[lindex $group 0] getNet] getName] -load_pins [pin_names $group] \
      -buffer_cell sky130_fd_sc_hd__clkbuf_8 -location [nearest_to_mean $group] \
      -buffer_name clock_split -net_name clock_split_net
    incr count
  }
  return $count
}

# The nets of a clock tree below NET that drive a register or a clock gate
proc sink_nets {net} {
  set found {}
  set has_sink 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[string match "*dlclkp*" [$master getName]]} {
      set has_sink 1
      set below [[$inst findITerm GCLK] getNet]
    } elseif {[$master isSequential]} {
      set has_sink 1
      continue
    } elseif {[set output [$inst getFirstOutput]] ne "NULL"} {
      set below [$output getNet]
    } else {
      continue
    }
    if {$below ne "NULL"} {
      lappend found {*}[sink_nets $below]
    }
  }
  if {$has_sink} {
    lappend found $net
  }
  return $found
}

# Splits every net below NET that drives registers or clock gates and
# whose loads spread over the limit. Returns the number of nets split and
# of buffers added.
proc split_spread_nets {net limit} {
  set nets 0
  set buffers 0
  foreach candidate [sink_nets $net] {
    set loads {}
    foreach iterm [$candidate getITerms] {
      if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
        lappend loads $iterm
      }
    }
    if {![llength $loads]} {
      continue
    }
    set groups [split_groups $loads $limit]
    set driver [$candidate getFirstOutput]
    if {[llength $groups] > 1 || ($driver ne "NULL" && [spread_of [concat [list $driver] $loads]] > $limit)} {
      incr nets
      incr buffers [buffer_groups $groups]
    }
  }
  return [list $nets $buffers]
}

# A clock gate moved beside its registers can stand far from the tree's net
# that feeds it: in run 033, u_replay2.u_collar's capture gate was fed over
# 1,284 um and its clock pin slewed 0.36 ns at ss. A gate whose clock pin
# stands further than the limit from its driver gets a buffer beside it.
# Returns the number of buffers added.
proc feed_far_gates {limit} {
  set buffers 0
  foreach gate [[ord::get_db_block] getInsts] {
    if {![string match "*dlclkp*" [[$gate getMaster] getName]]} {
      continue
    }
    set clock_pin [$gate findITerm CLK]
    set driver [[$clock_pin getNet] getFirstOutput]
    if {$driver ne "NULL" && [spread_of [list $driver $clock_pin]] > $limit} {
      incr buffers [buffer_groups [list [list $clock_pin]]]
    }
  }
  return $buffers
}

# Repeaters on the feeds of split and leaf buffers
# A split buffer stands among its loads, so the wire from the tree buffer
# above it can be long: in run 041 one ran 1,577 um and reached the buffer
# with 1.27 ns of slew at ss, and a port register below it came 1 ns after
# the clock's mean. Loads more than 1.3 times the reach from their driver
# are grouped, and each group gets a clkbuf_16 the reach short of it, on the
# line from the group to the driver; the next pass repeats the feed that is
# left, until every feed is within 1.3 times the reach.
# The wire from an SRAM clock pin buffer to its SRAM is repeated in the same
# way where its slew at the SRAM pin is over 0.8 ns on the extraction: the
# clock stage hangs each such buffer beside a tree buffer and may move it up
# the tree, and in run 042 the replay SRAMs' buffers stood 700 to 1,700 um
# from their pins; the wire to replay SRAM 3's clk1 ran 2,639 um and slewed
# 1.88 ns at ss (sign-off limit 1 ns). Repeating all twelve such wires made
# every SRAM clock later and cost 106 hold buffers on the SRAMs' inputs.
proc sram_pin_slow {net} {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock] && [$iterm isInputSignal]
        && [get_property [get_pins [pin_names [list $iterm]]] slew_max] > 0.8} {
      return 1
    }
  }
  return 0
}
proc repeat_split_feeds {reach} {
  set repeaters 0
  for {set pass 0} {$pass < 4} {incr pass} {
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
      set name [$inst getName]
      if {[string match "clock_split*" $name] || [string match "clock_repeater*" $name] \
          || [string match "clkbuf_leaf_*" $name]} {
        set net [[$inst findITerm A] getNet]
      } elseif {[string match "sram_clock_pin*" $name] && [sram_pin_slow [[$inst getFirstOutput] getNet]]} {
        set net [[$inst getFirstOutput] getNet]
      } else {
        continue
      }
      if {$net ne "NULL" && $net ni $nets} {
        lappend nets $net
      }
    }
    set added 0
    foreach net $nets {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      lassign [pin_center $driver] driver_x driver_y
      set far {}
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        lassign [pin_center $iterm] x y
        if {abs($x - $driver_x) + abs($y - $driver_y) > 1.3 * $reach} {
          lappend far $iterm
        }
      }
      if {![llength $far]} {
        continue
      }
      foreach group [split_groups $far $reach] {
        lassign [nearest_to_mean $group] x y
        set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        set share [expr {$reach / $distance}]
        set location [list [expr {$x + ($driver_x - $x) * $share}] [expr {$y + ($driver_y - $y) * $share}]]
        insert_buffer -net [$net getName] -load_pins [pin_names $group] \
          -buffer_cell sky130_fd_sc_hd__clkbuf_16 -location $location \
          -buffer_name clock_repeater -net_name clock_repeater_net
        incr added
      }
    }
    incr repeaters $added
    if {!$added} {
      break
    }
  }
  return $repeaters
}

# Split and leaf buffers fed from a tree buffer behind them
# The tree builder can hang a leaf group on a buffer that stands well away
# from it in the wrong direction: in run 041 a group near the notch hung on a
# buffer 1,577 um to the southwest and reached its registers 1 ns after the
# tree's mean at ss, a port register among them. A split or leaf buffer whose
# feed is longer than 1.3 times the reach moves to the buffer above in the
# tree whose output gives its registers the arrival nearest the free
# registers' mean, reckoned from the feed's length and the group's own delay
# below it. The
# feed is reckoned at 0.65 ps per um at ss, as that feed of run 041 took
# 1.0 ns with repeaters, since a net that insert_buffer makes carries no
# extracted parasitics until the next extraction.
proc rehang_late_splits {reach free_registers} {
  global slow_corner
  update_arrivals
  set target [dict get [mean_arrival $free_registers] $slow_corner]
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match "clock_split*" [$inst getName]] && ![string match "clkbuf_leaf_*" [$inst getName]]} {
      continue
    }
    set input [$inst findITerm A]
    set feed [$input getNet]
    set driver [$feed getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [pin_center $input] x y
    lassign [pin_center $driver] driver_x driver_y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$distance <= 1.3 * $reach} {
      continue
    }
    set registers [lindex [tree_sinks [[$inst getFirstOutput] getNet]] 0]
    if {![llength $registers]} {
      continue
    }
    set input_arrival [dict get [rise_arrival $input] $slow_corner]
    set below [expr {[dict get [mean_arrival $registers] $slow_corner] - $input_arrival}]
    set rate 0.00065
    set best $driver
    set best_error [expr {abs([dict get [rise_arrival $driver] $slow_corner] + $rate * $distance + $below - $target)}]
    set candidate $driver
    while {1} {
      set candidate_input [[$candidate getInst] findITerm A]
      if {$candidate_input eq "NULL" || [$candidate_input getNet] eq "NULL"} {
        break
      }
      set candidate [[$candidate_input getNet] getFirstOutput]
      if {$candidate eq "NULL" || ![string match "*clkbuf*" [[[$candidate getInst] getMaster] getName]]} {
        break
      }
      lassign [pin_center $candidate] candidate_x candidate_y
      set estimate [expr {[dict get [rise_arrival $candidate] $slow_corner] \
        + $rate * (abs($x - $candidate_x) + abs($y - $candidate_y)) + $below}]
      if {abs($estimate - $target) < $best_error - 0.1} {
        set best $candidate
        set best_error [expr {abs($estimate - $target)}]
      }
    }
    if {$best ne $driver} {
      $input disconnect
      $input connect [$best getNet]
      incr moved
    }
  }
  return $moved
}
