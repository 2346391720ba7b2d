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
