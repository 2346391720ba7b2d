# Antenna diodes of 1.0 that the rule does not need
#
# 1.0's antenna rounds after detailed routing leave diodes on nets that may
# pass the rule with margin without them once the patch has moved wires.
# The ECO pays for its patch with area, so the diodes of each net that the
# patch left as it was are removed where every partial and cumulative ratio
# of that net stays at 70% of its limit or less without them, which is the
# margin that the rounds repair to (-ratio_margin 30); their nets are routed
# again with the others, before the area budget is taken. Only nets that the
# patch left as they were are judged, on their 1.0 wires. The ratios are
# check_antennas' on the run-time cell LEF, where the diode is no gate.

# Worst ratio of a net over its limits, from check_antennas -verbose text
proc worst_antenna_ratio {net_name text} {
  if {[string first "Net: $net_name\n" $text] < 0} {
    error "check_antennas printed no report for $net_name"
  }
  set lines [split $text "\n"]
  set worst 0.0
  set ratios 0
  for {set index 0} {$index < [llength $lines] - 1} {incr index} {
    if {[regexp {^\s*(Partial|Cumulative) area ratio:\s*([0-9.]+)\s*$} [lindex $lines $index] -> kind ratio]} {
      if {![regexp {^\s*Required ratio:\s*([0-9.]+)} [lindex $lines $index+1] -> required]} {
        error "check_antennas: no required ratio after line [expr {$index + 1}] for $net_name"
      }
      incr ratios
      if {$required > 0} {
        set worst [expr {max($worst, $ratio / $required)}]
      }
    }
  }
  if {!$ratios} {
    error "check_antennas gave no ratio for $net_name"
  }
  return $worst
}

# Removes the diodes of each unchanged net that passes at the given share of
# its limits without them; returns {diodes nets area_um2}
proc remove_unneeded_diodes {start_signatures share} {
  set block [ord::get_db_block]
  set signatures [net_signatures]
  set diodes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_ANTENNACELL"} {
      continue
    }
    set iterm [$inst findITerm DIODE]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set name [$net getName]
    if {[dict exists $start_signatures $name] && [dict get $start_signatures $name] eq [dict get $signatures $name]} {
      dict lappend diodes $name $inst
    }
  }

  set removed 0
  set nets 0
  set area 0.0
  dict for {name insts} $diodes {
    foreach inst $insts {
      [$inst findITerm DIODE] disconnect
    }
    utl::redirectStringBegin
    check_antennas -net $name -verbose
    set text [utl::redirectStringEnd]
    set violations [ant::antenna_violation_count]
    set worst [worst_antenna_ratio $name $text]
    if {$violations == 0 && $worst <= $share} {
      foreach inst $insts {
        set area [expr {$area + [master_area [$inst getMaster]]}]
        odb::dbInst_destroy $inst
        incr removed
      }
      incr nets
    } else {
      set net [$block findNet $name]
      foreach inst $insts {
        [$inst findITerm DIODE] connect $net
      }
    }
  }
  return [list $removed $nets $area]
}
