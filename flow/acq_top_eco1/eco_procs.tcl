# Procedures that the ECO's steps share
#
# eco_figures, net_signatures and route_eco follow those of flow/eco.tcl,
# which is a stage script of release 1.0 and stays as it is.

# Worst slacks in each scene and the pins over their slew or capacitance limit
proc eco_figures {} {
  global scenes
  set figures {}
  foreach scene $scenes {
    set scene_object [sta::find_scene $scene]
    foreach {side kind} {max setup min hold} {
      dict set figures ${scene}_${kind}_wns_ns \
        [format %.3f [sta::time_sta_ui [sta::worst_slack_scene $scene_object $side]]]
      dict set figures ${scene}_${kind}_tns_ns \
        [format %.3f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene_object $side]]]
    }
  }
  dict set figures slew_violations [sta::max_slew_violation_count]
  dict set figures capacitance_violations [sta::max_capacitance_violation_count]
  return $figures
}

# Each signal net's pins with their cells, masters, places and orientations
proc net_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
        [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [list PORT [$bterm getName]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

proc write_signatures {path} {
  set channel [open $path w]
  dict for {name pins} [net_signatures] {
    puts $channel [list $name $pins]
  }
  close $channel
}

proc read_signatures {path} {
  set signatures {}
  set channel [open $path r]
  while {[gets $channel line] >= 0} {
    dict set signatures {*}$line
  }
  close $channel
  return $signatures
}

# Wires of the nets whose pins changed or moved since the given signatures; returns their count
# A cell in kept_swaps (cell name to master) that now has that master was
# downsized where its pins still hold the wires (flow/acq_top_eco1/
# landings.py): that change alone leaves a net's wire in place.
proc remove_changed_wires {reference {kept_swaps {}}} {
  set count 0
  dict for {name pins} [net_signatures] {
    if {[dict exists $reference $name] && [dict size $kept_swaps]} {
      set pins [lmap pin $pins {
        if {[llength $pin] == 5 && [dict exists $kept_swaps [lindex $pin 0]]
            && [dict get $kept_swaps [lindex $pin 0]] eq [lindex $pin 2]} {
          set was [lsearch -inline -index 0 -exact [dict get $reference $name] [lindex $pin 0]]
          if {$was ne ""} {
            lset pin 2 [lindex $was 2]
          }
        }
        set pin
      }]
      set pins [lsort $pins]
    }
    if {![dict exists $reference $name] || [dict get $reference $name] ne $pins} {
      set wire [[[ord::get_db_block] findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr count
    }
  }
  return $count
}
# Detailed route; a pin without an access point (DRT-1231) ends the session for a restart
# The router stops on such a pin, and a second detailed_route in the same
# session never recovers: in run 046's repair step (and again in run 047)
# the stopped run stood at 4,140 violations at 80% of its first pass, it had
# written no wire (none of the nets it was to route had one after it), and
# the next run in that session came back to those same 4,140 and then held
# them through its last 60 passes, each taking no time; with the wires of all
# 2,399 nets that the markers named removed and routed again, twice, it came
# back to 4,140 each time (run 047). So the pin's net is written to the
# access-nets file that restarts.sh names in ACCESS_NETS_FILE, and the
# session ends with status 3;
# flow/acq_top_eco1/restarts.sh runs the step again, and the step takes that
# net's wire off with the others before its global routes
# (remove_access_wires).
proc route_eco {} {
  global route_arguments access_nets_file
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$route_arguments} message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    return
  }
  if {![regexp {Pin (\S+) does not have access point} $log -> pin_name]} {
    error $message
  }
  set net [[sta::sta_to_db_pin [get_pins $pin_name]] getNet]
  set channel [open $access_nets_file a]
  puts $channel [list [$net getName] $pin_name]
  close $channel
  puts "ECO: pin $pin_name has no access point; the step ends for a restart that routes [$net getName] anew"
  exit 3
}

# Wires of the nets that an earlier run of this step found with a pin
# without access point; returns their count
proc remove_access_wires {} {
  global access_nets_file
  if {![file exists $access_nets_file]} {
    return 0
  }
  set count 0
  set channel [open $access_nets_file r]
  foreach line [split [string trim [read $channel]] "\n"] {
    set net [[ord::get_db_block] findNet [lindex $line 0]]
    if {$net eq "NULL"} {
      error "net [lindex $line 0] of $access_nets_file is not in the database"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  close $channel
  return $count
}

# Areas as the floorplan check counts them: cells, diodes, taps and macros
# over the core's own outline
proc master_area {master} {
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

proc used_area_um2 {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      set area [expr {$area + [master_area [$inst getMaster]]}]
    }
  }
  return $area
}

proc core_area_um2 {} {
  set points {}
  set vector [[[ord::get_db_block] getCoreAreaPolygon] getPoints]
  for {set index 0} {$index < [$vector size]} {incr index} {
    set point [$vector get $index]
    lappend points [list [ord::dbu_to_microns [$point getX]] [ord::dbu_to_microns [$point getY]]]
  }
  set twice 0.0
  foreach point $points next [concat [lrange $points 1 end] [lrange $points 0 0]] {
    set twice [expr {$twice + [lindex $point 0] * [lindex $next 1] - [lindex $next 0] * [lindex $point 1]}]
  }
  return [expr {abs($twice) / 2.0}]
}

proc dont_use {name} {
  foreach pattern $::dont_use_cells {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Smaller drives of a cell's family with the same pins, smallest first
proc smaller_masters {master} {
  if {![regexp {^(.*)_(\d+)$} [$master getName] -> family drive]} {
    return {}
  }
  set pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
  set smaller {}
  set masters {}
  foreach lib [[ord::get_db] getLibs] {
    lappend masters {*}[$lib getMasters]
  }
  foreach candidate $masters {
    if {[regexp {^(.*)_(\d+)$} [$candidate getName] -> other other_drive] && $other eq $family
        && $other_drive < $drive && [lsort [lmap mterm [$candidate getMTerms] {$mterm getName}]] eq $pins
        && [get_lib_cells -quiet */[$candidate getName]] ne "" && ![dont_use [$candidate getName]]} {
      lappend smaller [list [master_area $candidate] $candidate]
    }
  }
  return [lmap entry [lsort -real -index 0 $smaller] {lindex $entry 1}]
}

# Larger drives of a cell's family with the same pins, smallest first
proc larger_masters {master} {
  if {![regexp {^(.*)_(\d+)$} [$master getName] -> family drive]} {
    return {}
  }
  set pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
  set larger {}
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      if {[regexp {^(.*)_(\d+)$} [$candidate getName] -> other other_drive] && $other eq $family
          && $other_drive > $drive && [lsort [lmap mterm [$candidate getMTerms] {$mterm getName}]] eq $pins
          && [get_lib_cells -quiet */[$candidate getName]] ne "" && ![dont_use [$candidate getName]]} {
        lappend larger [list [master_area $candidate] $candidate]
      }
    }
  }
  return [lmap entry [lsort -real -index 0 $larger] {lindex $entry 1}]
}

proc pin_setup_slack {pin} {
  return [get_property [get_pins $pin] slack_max]
}

proc pin_slew {pin} {
  return [get_property [get_pins $pin] slew_max]
}

proc inst_hold_slack {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      set slack [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slack_min]
      if {$slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# Legalization of the given cells with every other cell locked
# Every gap of the released layout holds fill or decap. Those near a given
# cell's first place are removed, 15 um round it at first and further while
# legalization finds no room; fill comes back after routing. Returns the
# fill cells removed and the last reach in um. Fill inside the boxes given
# (DBU corners) stays, so that no cell is legalized there.
proc legalize_with_room {cells {fill_kept_in {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set first_places {}
  set origins {}
  foreach inst $cells {
    dict set origins $inst [$inst getLocation]
    set box [$inst getBBox]
    dict set first_places $inst [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set removed_fill 0
  foreach reach_um {15 30 60 120} {
    set reach [expr {$reach_um * $dbu}]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
        continue
      }
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set kept 0
      foreach kept_box $fill_kept_in {
        lassign $kept_box x_min y_min x_max y_max
        if {$x > $x_min && $x < $x_max && $y > $y_min && $y < $y_max} {
          set kept 1
        }
      }
      if {$kept} {
        continue
      }
      foreach {cell place} $first_places {
        lassign $place cell_x cell_y
        if {abs($x - $cell_x) <= $reach && abs($y - $cell_y) <= $reach} {
          odb::dbInst_destroy $inst
          incr removed_fill
          break
        }
      }
    }
    dict for {inst origin} $origins {
      $inst setLocation {*}$origin
      $inst setPlacementStatus PLACED
    }
    set statuses {}
    foreach inst [$block getInsts] {
      if {![dict exists $first_places $inst]} {
        dict set statuses $inst [$inst getPlacementStatus]
        if {[$inst getPlacementStatus] eq "PLACED"} {
          $inst setPlacementStatus LOCKED
        }
      }
    }
    set failed [catch {detailed_placement} message]
    dict for {inst status} $statuses {
      $inst setPlacementStatus $status
    }
    if {!$failed} {
      set failed [catch {check_placement -verbose} message]
    }
    if {!$failed} {
      return [list $removed_fill $reach_um]
    }
    puts "Legalization with fill removed within $reach_um um: $message"
  }
  error "no legal place for [llength $cells] cells: $message"
}

# repair_antennas with every gap in the diodes' names held
# The kit's command names its diodes ANTENNA_<n>: it starts at the first n
# without an instance and counts up without looking again, so with gaps
# among the standing names (the patch and the ECO's diode removal make
# them) a new diode can take a standing one's name, and dbInst::create then
# stops with signal 11 (run 046). Each gap below the highest n is held by an
# unconnected diode while the command runs, and the holders are removed
# after. The command's own detailed placement legalizes every unfixed cell,
# and unplaced holders could not all be placed at the die's corner (run 051:
# 229 of 4,066, DPL-0036), so the holders stand fixed inside the outline of
# a hard macro, where no cell may go. Renaming the diodes instead breaks the
# detailed router's record of the new ones (run 051: DRT-0297).
if {[info commands repair_antennas_kit] eq ""} {
  rename repair_antennas repair_antennas_kit
}
proc repair_antennas {args} {
  set block [ord::get_db_block]
  set taken {}
  set highest 0
  set macro_box ""
  foreach inst [$block getInsts] {
    if {[regexp {^ANTENNA_(\d+)$} [$inst getName] -> index]} {
      dict set taken $index 1
      set highest [expr {max($highest, $index)}]
    }
    if {$macro_box eq "" && [[$inst getMaster] isBlock]} {
      set macro_box [$inst getBBox]
    }
  }
  if {$macro_box eq ""} {
    error "ECO: no hard macro to hold the diodes' names in"
  }
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
  set holders {}
  for {set index 1} {$index < $highest} {incr index} {
    if {![dict exists $taken $index]} {
      set holder [odb::dbInst_create $block $master ANTENNA_$index]
      $holder setLocation [$macro_box xMin] [$macro_box yMin]
      $holder setPlacementStatus FIRM
      lappend holders $holder
    }
  }
  catch {repair_antennas_kit {*}$args} message options
  foreach holder $holders {
    odb::dbInst_destroy $holder
  }
  puts "ECO: repair_antennas ran with [llength $holders] gaps in the diodes' names held"
  return -options $options $message
}
