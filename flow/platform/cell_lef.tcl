# Run-time copy of the cell library's LEF for the flow: tclsh cell_lef.tcl OUT_DIR
#
# The kit gives the antenna diode's DIODE pin an ANTENNAGATEAREA equal to its
# diffusion area. OpenROAD's antenna checker would take every diode for a gate
# as well and divide a net's metal by the diodes' area too. The copy keeps the
# diodes' diffusion areas and drops their gate areas.

set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set out_dir [lindex $argv 0]
file mkdir $out_dir

set channel [open $kit/lef/sky130_fd_sc_hd.lef r]
set lines [split [read $channel] "\n"]
close $channel

set output {}
set macro ""
set antenna_cell 0
set removed {}
foreach line $lines {
  if {[regexp {^MACRO\s+(\S+)} $line -> macro]} {
    set antenna_cell 0
  }
  if {[regexp {^\s+CLASS\s+CORE\s+ANTENNACELL\s*;} $line]} {
    set antenna_cell 1
  }
  if {$antenna_cell && [regexp {^\s+ANTENNAGATEAREA\s} $line]} {
    lappend removed $macro
    continue
  }
  lappend output $line
}
if {[llength $removed] == 0} {
  error "sky130_fd_sc_hd.lef: no gate area found on an antenna cell"
}

set channel [open $out_dir/sky130_fd_sc_hd.lef w]
puts -nonewline $channel [join $output "\n"]
close $channel
puts "gate areas removed from [lsort -unique $removed]"
