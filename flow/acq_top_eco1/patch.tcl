# ECO step 3: the patched logic in the released top, as build/acq_top_eco1/2_cones.json gives it
#
# New registers keep their synthesized names, as scan flops. Carried gates
# get an eco1_ prefix. Each leaf of a carried cone reads the database net of
# the same register, port or macro pin, or the copy of that net behind
# buffers nearest to the cell that reads it. The changed registers' old
# inputs are cut, and every gate left without a load is removed.

source flow/load.tcl
package require json

read_db [expr {[info exists ::env(ECO_START_DB)] ? $::env(ECO_START_DB) : $eco_start_db}]
set block [ord::get_db_block]
set db [ord::get_db]
source flow/acq_top_eco1/eco_procs.tcl
file mkdir $build/objects
write_signatures $build/objects/3_patch_start_signatures.txt
set channel [open $build/2_cones.json r]
set cones [json::json2dict [read $channel]]
close $channel

# Names as the database writes them
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_buffer {inst} {
  return [regexp {__(buf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$} [[$inst getMaster] getName]]
}

proc is_register {inst} {
  return [expr {[[$inst getMaster] findMTerm CLK] ne "NULL" && [[$inst getMaster] findMTerm Q] ne "NULL"}]
}

# The driver's place of a net, or its port's
proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [location [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  error "net [$net getName] has no driver"
}

# A net and its copies behind buffers
proc buffered_copies {net} {
  set copies [list $net]
  for {set index 0} {$index < [llength $copies]} {incr index} {
    foreach iterm [[lindex $copies $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_buffer $inst]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL" && $output ni $copies} {
          lappend copies $output
        }
      }
    }
  }
  return $copies
}

proc nearest {nets point} {
  lassign $point x y
  set best ""
  foreach net $nets {
    lassign [driver_location $net] net_x net_y
    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# Clock port behind a register through buffers alone, or "" where a clock
# gate or any other cell stands in the way
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![is_buffer $driver]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# The clock leaf of the nearest ungated register on the given port, for a
# new register or clock gate at that place
# A leaf behind one of 1.0's balancing delay cells (clock_delay*, a clkbuf_1
# or a delay buffer for one or a few sinks) is left out: in run 047, 14 new
# arbiter registers joined clk_core_delay8101 and its clkbuf_1 gave them
# 338 ps of clock slew at tt. A leaf also takes at most leaf_new_sinks new
# sinks, and the next nearest register's leaf takes the rest.
set leaf_new_sinks 16
set ungated_registers {}
foreach inst [$block getInsts] {
  if {![is_register $inst] || [[$inst findITerm CLK] getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [is_buffer [$iterm getInst]]
        && ![string match clock_delay* [[$iterm getInst] getName]]} {
      lappend ungated_registers [list $inst {*}[location $inst]]
    }
  }
}

set leaf_sinks_added {}
proc clock_leaf {port point} {
  global leaf_sinks_added leaf_new_sinks
  lassign $point x y
  set candidates {}
  foreach entry $::ungated_registers {
    lassign $entry inst inst_x inst_y
    lappend candidates [list [expr {abs($inst_x - $x) + abs($inst_y - $y)}] $inst]
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    set inst [lindex $candidate 1]
    set net [[$inst findITerm CLK] getNet]
    set added [expr {[dict exists $leaf_sinks_added [$net getName]] ? [dict get $leaf_sinks_added [$net getName]] : 0}]
    if {$added < $leaf_new_sinks && [clock_port $inst] eq $port} {
      dict set leaf_sinks_added [$net getName] [incr added]
      return $net
    }
  }
  error "no register on $port"
}

# Database net of a leaf, before the choice among its buffered copies
proc leaf_net {entry} {
  global block new_register_nets
  if {[dict exists $entry cell]} {
    set name [dict get $entry cell]
    if {[dict exists $new_register_nets $name]} {
      return [dict get $new_register_nets $name [dict get $entry pin]]
    }
    set inst [$block findInst [db_name $name]]
    if {$inst eq "NULL"} {
      error "leaf $name is not in the database"
    }
    set pin [dict get $entry pin]
    set master [$inst getMaster]
    if {[$master isBlock] && [$master findMTerm $pin] eq "NULL"} {
      set pin "$pin\[[dict get $entry index]\]"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "leaf $name/$pin has no net in the database"
    }
    return [$iterm getNet]
  }
  if {[dict exists $entry port]} {
    set bterm [$block findBTerm [dict get $entry port]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "port [dict get $entry port] has no net in the database"
    }
    return [$bterm getNet]
  }
  if {[dict exists $entry named]} {
    set net [$block findNet [db_name [dict get $entry named]]]
    if {$net eq "NULL"} {
      error "net [dict get $entry named] is not in the database"
    }
    return $net
  }
  error "leaf $entry is not handled"
}

# New registers, as scan flops
set new_register_nets {}
set carried_nets {}
set created {}
dict for {name register} [dict get $cones added] {
  set type [dict get $register type]
  if {![regsub {__df} $type {__sdf} scan_type]} {
    error "no scan twin for $type"
  }
  set inst [odb::dbInst_create $block [$db findMaster $scan_type] [db_name $name]]
  dict set created $name $inst
  dict for {pin key} [dict get $register outputs] {
    set net [odb::dbNet_create $block [db_name [regsub {_reg$} $name ""]]]
    [$inst findITerm $pin] connect $net
    dict set new_register_nets $name $pin $net
    dict set carried_nets $key $net
  }
}

# Carried gates and their output nets
dict for {name gate} [dict get $cones gates] {
  set inst_name [expr {[string match _* $name] ? "eco1$name" : [db_name $name]}]
  set inst [odb::dbInst_create $block [$db findMaster [dict get $gate type]] $inst_name]
  dict set created $name $inst
  dict for {pin key} [dict get $gate connections] {
    set entry [dict get $cones nets $key]
    if {[dict exists $entry gate] && [dict get $entry gate] eq $name} {
      set net [odb::dbNet_create $block "eco1_net_$key"]
      [$inst findITerm $pin] connect $net
      dict set carried_nets $key $net
    }
  }
}

# Consumers of each net: a created cell's pin, or a sink in the database
set consumers {}
dict for {name gate} [dict get $cones gates] {
  dict for {pin key} [dict get $gate connections] {
    set entry [dict get $cones nets $key]
    if {![dict exists $entry gate] || [dict get $entry gate] ne $name} {
      dict lappend consumers $key [list [dict get $created $name] $pin]
    }
  }
}
foreach sink [dict get $cones sinks] {
  if {[dict exists $sink port]} {
    error "output port sinks are not handled"
  }
  set name [dict get $sink cell]
  set inst [expr {[dict exists $created $name] ? [dict get $created $name] : [$block findInst [db_name $name]]}]
  if {$inst eq "NULL"} {
    error "sink $name is not in the database"
  }
  dict lappend consumers [dict get $sink net] [list $inst [dict get $sink pin]]
}

# First places of the created cells: each at the mean of what it connects,
# leaves at their drivers and database sinks where they stand
set fixed_points {}
set links {}
dict for {key pins} $consumers {
  set entry [dict get $cones nets $key]
  set ends {}
  if {[dict exists $carried_nets $key]} {
    set driver [dict get $carried_nets $key]
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend ends [list cell [$iterm getInst]]
      }
    }
  } else {
    lappend ends [list point [driver_location [leaf_net $entry]]]
  }
  foreach pin $pins {
    set inst [lindex $pin 0]
    if {$inst in [dict values $created]} {
      lappend ends [list cell $inst]
    } else {
      lappend ends [list point [location $inst]]
    }
  }
  lappend links $ends
}
set anchor [location [$block findInst [db_name [lindex [dict get $cones changed_pins] 0 0]]]]
set places {}
foreach inst [dict values $created] {
  dict set places $inst $anchor
}
for {set round 0} {$round < 60} {incr round} {
  set sums {}
  foreach ends $links {
    set points {}
    foreach end $ends {
      lassign $end kind value
      lappend points [expr {$kind eq "cell" ? [dict get $places $value] : $value}]
    }
    foreach end $ends {
      lassign $end kind value
      if {$kind ne "cell"} {
        continue
      }
      foreach point $points {
        dict lappend sums $value $point
      }
    }
  }
  dict for {inst points} $sums {
    set x 0.0
    set y 0.0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    dict set places $inst [list [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]]
  }
}

# Leaves, each consumer on the nearest buffered copy of its net
# Clock pins of new cells take the clock leaf of the nearest ungated register.
set old_nets {}
dict for {key pins} $consumers {
  set entry [dict get $cones nets $key]
  foreach pin $pins {
    lassign $pin inst pin_name
    set point [expr {[dict exists $places $inst] ? [dict get $places $inst] : [location $inst]}]
    if {[dict exists $carried_nets $key]} {
      set net [dict get $carried_nets $key]
    } elseif {[dict exists $entry port] && $pin_name eq "CLK"} {
      set net [clock_leaf [dict get $entry port] $point]
    } else {
      set net [nearest [buffered_copies [leaf_net $entry]] $point]
    }
    set iterm [$inst findITerm $pin_name]
    if {[$iterm getNet] ne "NULL"} {
      lappend old_nets [$iterm getNet]
      $iterm disconnect
    }
    $iterm connect $net
  }
}

# Supplies of the created cells
foreach inst [dict values $created] {
  lassign [dict get $places $inst] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
global_connect

# Gates left without a load, back from the cut inputs
# An antenna diode is no load: it goes with the net's last gate.
proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match *__diode_* [[[$iterm getInst] getMaster] getName]]} {
      incr count
    }
  }
  return $count
}
set removed {}
set work $old_nets
while {[llength $work]} {
  set net [lindex $work end]
  set work [lrange $work 0 end-1]
  if {[loads $net]} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && ([is_register $driver] || [[$driver getMaster] isBlock] || [$driver isDoNotTouch])} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match *__diode_* [[$inst getMaster] getName]]} {
      lappend removed [list [$inst getName] [[$inst getMaster] getName] diode]
      odb::dbInst_destroy $inst
    }
  }
  if {$driver ne ""} {
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend work [$iterm getNet]
      }
    }
    lappend removed [list [$driver getName] [[$driver getMaster] getName] gate]
    odb::dbInst_destroy $driver
  }
  if {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# Nets left with no pin at all
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# Database and the lists that the later steps and the frozen check read
write_db $build/3_patch.odb
set channel [open $build/reports/3_patch_removed.txt w]
foreach entry [lsort -index 0 $removed] {
  puts $channel [join $entry " "]
}
close $channel
set channel [open $build/reports/3_patch_added.txt w]
foreach name [lsort [dict keys $created]] {
  set inst [dict get $created $name]
  puts $channel "[$inst getName] [[$inst getMaster] getName]"
}
close $channel

set removed_area 0.0
foreach entry $removed {
  set master [$db findMaster [lindex $entry 1]]
  set removed_area [expr {$removed_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set added_area 0.0
foreach inst [dict values $created] {
  set master [$inst getMaster]
  set added_area [expr {$added_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set report [open $build/reports/3_patch.rpt w]
puts $report "cells_added [dict size $created]"
puts $report "cells_removed [llength $removed]"
puts $report "clock_leaves_joined $leaf_sinks_added"
puts $report [format "area_added_um2 %.1f" $added_area]
puts $report [format "area_removed_um2 %.1f" $removed_area]
puts $report "seconds [stage_seconds]"
close $report
