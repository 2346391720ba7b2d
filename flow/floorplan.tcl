# Floorplan stage: netlist, scan flops, then the block's outline, pins, macros, grid and taps

source flow/load.tcl

read_verilog $build/1_synth.v
link_design $top_module
source $wire_rc
read_constraints [dict get $mode_sdcs func]

# Scan flops in place of plain ones, stitched into chains after placement
set_dont_use [get_lib_cells $dont_use_cells]
set_dft_config -max_chains $scan_chains -clock_mixing no_mix
scan_replace

# scan_replace ignores dont_use and picks flops with a second output, Q_N.
# Each one whose Q_N is unused is rebuilt as its twin with Q alone, which is
# smaller by 3.75 um2.
set db [ord::get_db]
set block_db [ord::get_db_block]
set rebuilt 0
foreach inst [$block_db getInsts] {
  if {![regexp {^(sky130_fd_sc_hd__sdf[rsx])bp(_\d+)$} [[$inst getMaster] getName] -> stem size]} {
    continue
  }
  set twin [$db findMaster ${stem}tp$size]
  if {$twin eq "NULL" || [[$inst findITerm Q_N] getNet] ne "NULL"} {
    continue
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set name [$inst getName]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block_db $twin $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  incr rebuilt
}
puts "Scan flops rebuilt without Q_N: $rebuilt"

source flow/$block/floorplan.tcl

# One tie cell for each constant pin, placed next to it later
repair_tie_fanout [get_lib_pins */sky130_fd_sc_hd__conb_1/LO]
repair_tie_fanout [get_lib_pins */sky130_fd_sc_hd__conb_1/HI]
global_connect

write_db $build/2_floorplan.odb

# Report
set core [$block_db getCoreArea]
set die [$block_db getDieArea]
set dbu [$block_db getDbUnitsPerMicron]
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set cells 0
set registers 0
set scan_flops 0
foreach inst [$block_db getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[regexp {__(s?e?df|dl[xr])[a-z]+_\d+$} [$master getName]]} {
      incr registers
    }
    if {[regexp {__s(e?)df[a-z]+_\d+$} [$master getName]]} {
      incr scan_flops
    }
  }
}
# An L-shaped core gives its own area; the core's bounding box counts the notch
if {[info exists core_polygon_area]} {
  set core_area $core_polygon_area
} else {
  set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
}
set report [open $build/reports/2_floorplan.rpt w]
puts $report [format "die_um %.2f %.2f" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
puts $report [format "core_um %.2f %.2f" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
puts $report "cells $cells"
puts $report "registers $registers"
puts $report "scan_flops $scan_flops"
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "tap_area_um2 %.1f" $tap_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "utilization_pct %.2f" [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
puts $report "seconds [stage_seconds]"
close $report
