# Abstract LEF, or the Liberty view at one corner, of a hardened block, from
# its routed database. Each corner has a session of its own, because with
# several corners loaded every view would take the slow corner's
# clock-to-output times.

source flow/load.tcl

read_db $build/6_final.odb
file mkdir $build/views

proc box_microns_of {box} {
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double([ord::dbu_to_microns $value])}}]
}

if {$::env(VIEW) eq "lef"} {
  set lef_path $build/views/$top_module.lef
  write_abstract_lef -bloat_occupied_layers $lef_path

  # Antenna areas of each pin
  # The abstract states none, so the level above could leave a long wire on
  # one of our gates while its own antenna check passed. Each pin gets the
  # gate and diffusion areas of the cells on its net, read from their LEFs.
  set pin_areas {}
  foreach lef [concat [list build/platform/sky130_fd_sc_hd.lef] $macro_lefs] {
    set channel [open $lef r]
    foreach line [split [read $channel] "\n"] {
      if {[regexp {^MACRO\s+(\S+)} $line -> master]} {
        continue
      }
      if {[regexp {^\s+PIN\s+(\S+)} $line -> pin]} {
        continue
      }
      if {[regexp {^\s+ANTENNA(GATE|DIFF)AREA\s+([0-9.]+)} $line -> kind area]} {
        dict set pin_areas $master/$pin $kind $area
      }
    }
    close $channel
  }

  set antenna_lines {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set totals {GATE 0.0 DIFF 0.0}
    foreach iterm [[$bterm getNet] getITerms] {
      set master [[$iterm getInst] getMaster]
      set key [$master getName]/[[$iterm getMTerm] getName]
      if {[dict exists $pin_areas $key]} {
        dict for {kind area} [dict get $pin_areas $key] {
          dict set totals $kind [expr {[dict get $totals $kind] + $area}]
        }
      }
    }
    set lines {}
    dict for {kind area} $totals {
      if {$area > 0} {
        lappend lines [format "    ANTENNA%sAREA %.4f ;" $kind $area]
      }
    }
    dict set antenna_lines [$bterm getName] $lines
  }

  # Obstructions of an L-shaped die
  # write_abstract_lef covers the die's bounding box on every layer, the
  # notch too, where the level above places its own logic. Each layer's
  # box is replaced by the slabs that make up the die's outline.
  set die_polygon [[[ord::get_db_block] getDieAreaPolygon] getPoints]
  set outline {}
  for {set index 0} {$index < [$die_polygon size]} {incr index} {
    set point [$die_polygon get $index]
    lappend outline [list [ord::dbu_to_microns [$point getX]] [ord::dbu_to_microns [$point getY]]]
  }
  set levels [lsort -real -unique [lmap point $outline {lindex $point 1}]]
  set slabs {}
  foreach bottom [lrange $levels 0 end-1] top [lrange $levels 1 end] {
    set middle [expr {($bottom + $top) / 2.0}]
    set crossings {}
    foreach start $outline end [concat [lrange $outline 1 end] [list [lindex $outline 0]]] {
      lassign $start x1 y1
      lassign $end x2 y2
      if {$x1 == $x2 && min($y1, $y2) < $middle && max($y1, $y2) > $middle} {
        lappend crossings $x1
      }
    }
    foreach {left right} [lsort -real $crossings] {
      lappend slabs [format "     RECT  %g %g %g %g ;" $left $bottom $right $top]
    }
  }
  set die_box [box_microns_of [[ord::get_db_block] getDieArea]]

  set channel [open $lef_path r]
  set text [read $channel]
  close $channel
  set output {}
  set pin ""
  set in_obstructions 0
  foreach line [split $text "\n"] {
    if {[regexp {^\s+OBS\s*$} $line]} {
      set in_obstructions 1
    }
    if {$in_obstructions && [llength $slabs] > 1 \
        && [regexp {^\s+RECT\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s*;} $line -> x1 y1 x2 y2] \
        && [lmap value [list $x1 $y1 $x2 $y2] {expr {double($value)}}] eq $die_box} {
      lappend output {*}$slabs
      continue
    }
    lappend output $line
    if {[regexp {^\s+PIN\s+(\S+)} $line -> pin]} {
      continue
    }
    if {[regexp {^\s+USE\s+(SIGNAL|CLOCK)\s*;} $line] && [dict exists $antenna_lines $pin]} {
      lappend output {*}[dict get $antenna_lines $pin]
    }
  }
  set channel [open $lef_path w]
  puts $channel "# Abstract of $top_module, written by flow/views.tcl (make views-$top_module) from $build/6_final.odb"
  puts -nonewline $channel [join $output "\n"]
  close $channel
  exit
}

# Parasitics extracted from the routed database at this corner's RC
read_spef $build/6_final_$corner.spef

# Constraints
# The functional SDC without its case analysis keeps every arc in the view.
# Its set_driving_cell lines are left out too, because write_timing_model
# would add the driver's delay to every arc that starts at a port.
set channel [open [dict get $mode_sdcs func] r]
set sdc_lines {}
foreach line [split [read $channel] "\n"] {
  if {![string match "*set_driving_cell*" $line] && ![string match "*set_case_analysis*" $line]} {
    lappend sdc_lines $line
  }
}
close $channel
set views_sdc $build/objects/views_$corner.sdc
file mkdir [file dirname $views_sdc]
set channel [open $views_sdc w]
puts $channel [join $sdc_lines "\n"]
close $channel

set ::clock_tree_built 1
read_constraints $views_sdc
set_clock_latency -source 0 [all_clocks]
set lib_path $build/views/${top_module}_$corner.lib
write_timing_model -library_name ${top_module}_$corner -cell_name $top_module $lib_path

# Generator line
set channel [open $lib_path r]
set text [read $channel]
close $channel
set channel [open $lib_path w]
puts $channel "/* Timing model of $top_module at $corner, written by flow/views.tcl (make views-$top_module)\
  from $build/6_final.odb and 6_final_$corner.spef */"
puts -nonewline $channel $text
close $channel
