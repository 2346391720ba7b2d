# Area recovery by downsizing in place, for the routing and repair steps
#
# A candidate is a signal cell outside the clock tree, neither register,
# clock gate, spare, new cell nor one that the caller excludes, at least
# recover_margin_um from the patch, whose nets span at most recover_span_um.
# Each takes the smallest drive of its family that keeps recover_setup_ns of
# setup slack in every scene at its output, a slew under recover_slew_ns and
# hold above recover_hold_ns at its pins, checked on the timer before the
# next.
#
# Order: first the downsizes that keep every wire (flow/acq_top_eco1/
# landings.py: the wires reach the smaller drive's pins where they reached
# the larger's), largest saving first, since their nets need no routing
# again; then the others by area saved per um of their nets. Each resized
# cell's nets are routed again among routed ones: the first trial took the
# largest savings, 138 long-wire buffers, and their long nets met full
# gcells all along (13,112 violations after the first pass of detailed
# routing), so short nets go first. Once the patch had moved out of bank 3's
# channel into the denser logic above it, the 845 candidates within 150 um
# gave 3,047.9 of the 3,209.3 um2 (build h; 3,062.9 with 2.5 ns of slack,
# build i), so nets up to 250 um are taken too. Build q routed 3,718 nets
# again against the goal of 3,000, 1,535 of them the nets of resized cells.
# With the loss watch's repair in the patch, 3 ns and 250 um gave 5,546.6 of
# the 6,404.1 um2 needed (build v), so cells with 2 ns to spare and nets up
# to 400 um are taken too.
set recover_setup_ns 2.0
set recover_slew_ns 0.6
set recover_hold_ns 0.1
set recover_span_um 400.0
# Cells round the patch are left alone, because their nets would be routed
# again where the new ones already crowd the tracks.
set recover_margin_um 50.0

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

# Downsizes that keep every wire of the database as it stands, as a dict of
# cell name to masters; the DEF and the list go to the given prefix
proc wire_keeping_downsizes {prefix} {
  write_def $prefix.def
  exec python3 flow/acq_top_eco1/landings.py $prefix.def $::kit/lef/sky130_fd_sc_hd.lef $prefix.txt >@ stdout
  set swaps {}
  set channel [open $prefix.txt r]
  foreach line [split [string trim [read $channel]] "\n"] {
    if {[llength $line] == 2} {
      dict lappend swaps [lindex $line 0] [lindex $line 1]
    }
  }
  close $channel
  file delete $prefix.def
  return $swaps
}

# Returns the area recovered and the list of {cell from to wires}, where
# wires is "kept" for a downsize that keeps every wire and "new" otherwise
proc recover_area {needed_um2 new_cells excluded keeping} {
  global recover_setup_ns recover_slew_ns recover_hold_ns recover_span_um recover_margin_um
  set block [ord::get_db_block]
  set margin [expr {$recover_margin_um * [$block getDbUnitsPerMicron]}]
  set xs {}
  set ys {}
  dict for {name flag} $new_cells {
    lassign [[$block findInst $name] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  lassign [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
    [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]] x_min y_min x_max y_max
  set keeping_candidates {}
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
    if {[dict exists $keeping $name]} {
      set keep_masters {}
      foreach candidate $smaller {
        if {[$candidate getName] in [dict get $keeping $name]} {
          lappend keep_masters $candidate
        }
      }
      if {[llength $keep_masters]} {
        set saving [expr {[master_area $master] - [master_area [lindex $keep_masters 0]]}]
        lappend keeping_candidates [list $saving $inst $keep_masters kept]
      }
    }
    set span [cell_net_span $inst]
    if {$span <= $recover_span_um} {
      set saving [expr {[master_area $master] - [master_area [lindex $smaller 0]]}]
      lappend candidates [list [expr {$saving / ($span + 20.0)}] $inst $smaller new]
    }
  }
  puts "ECO area: [llength $keeping_candidates] candidates that keep their wires, [llength $candidates] others"
  set recovered 0.0
  set resized {}
  set done {}
  foreach candidate [concat [lsort -real -decreasing -index 0 $keeping_candidates] \
      [lsort -real -decreasing -index 0 $candidates]] {
    if {$recovered >= $needed_um2} {
      break
    }
    lassign $candidate saving inst smaller wires
    if {[dict exists $done $inst]} {
      continue
    }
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
        lappend resized [list [$inst getName] [$original getName] [$master getName] $wires]
        dict set done $inst 1
        break
      }
      replace_cell [$inst getName] [$original getName]
    }
  }
  return [list $recovered $resized]
}

# The downsizes of a recovery that keep their wires, as a dict of cell to master
proc kept_swaps {resized} {
  set swaps {}
  foreach entry $resized {
    lassign $entry name from to wires
    if {$wires eq "kept"} {
      dict set swaps $name $to
    }
  }
  return $swaps
}
