# Area recovery by downsizing in place, for the repair step
#
# The rules are the routing step's (flow/acq_top_eco1/route.tcl, which has
# them inline, since it is the step that ran first): a candidate is a signal
# cell outside the clock tree, neither register, clock gate, spare, new cell
# nor one that the caller excludes, at least 50 um from the patch, whose nets
# span at most 250 um; candidates go by area saved per um of net, and each
# takes the smallest drive of its family that keeps 3 ns of setup slack in
# every scene at its output, a slew under 0.6 ns and hold above 0.1 ns at
# its pins, checked on the timer before the next.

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

# Returns the area recovered and the list of {cell from to}
proc recover_area {needed_um2 new_cells excluded} {
  set block [ord::get_db_block]
  set margin [expr {50 * [$block getDbUnitsPerMicron]}]
  set xs {}
  set ys {}
  dict for {name flag} $new_cells {
    lassign [[$block findInst $name] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  lassign [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
    [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]] x_min y_min x_max y_max
  set candidates {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isBlock] || [$master getType] ne "CORE" || [$inst isDoNotTouch] || [dict exists $new_cells $name]
        || [dict exists $excluded $name] || [string match spare_* $name] || [$master findMTerm CLK] ne "NULL"
        || [$master findMTerm GATE] ne "NULL"} {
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
    if {$x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max} {
      continue
    }
    set span [cell_net_span $inst]
    if {$span <= 250.0} {
      set saving [expr {[master_area $master] - [master_area [lindex $smaller 0]]}]
      lappend candidates [list [expr {$saving / ($span + 20.0)}] $inst $smaller]
    }
  }
  set recovered 0.0
  set resized {}
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    if {$recovered >= $needed_um2} {
      break
    }
    lassign $candidate saving inst smaller
    set original [$inst getMaster]
    set pin "[$inst getName]/[[[$inst getFirstOutput] getMTerm] getName]"
    if {[pin_setup_slack $pin] < 3.0} {
      continue
    }
    foreach master $smaller {
      replace_cell [$inst getName] [$master getName]
      if {[pin_setup_slack $pin] >= 3.0 && [pin_slew $pin] <= 0.6 && [inst_hold_slack $inst] >= 0.1} {
        set recovered [expr {$recovered + [master_area $original] - [master_area $master]}]
        lappend resized [list [$inst getName] [$original getName] [$master getName]]
        break
      }
      replace_cell [$inst getName] [$original getName]
    }
  }
  return [list $recovered $resized]
}
