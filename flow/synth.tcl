# Synthesis of one block to sky130_fd_sc_hd, run as: yosys -c flow/synth.tcl

yosys -import
set block $::env(BLOCK)
set build build/$block
set corner ss_100C_1v60
source flow/$block/setup.tcl
set liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
set dont_use {}
foreach pattern {*probe* *lpflow* *edfxtp* *edfxbp*} {
  lappend dont_use -dont_use $pattern
}

# Cells and macros as black boxes
read_liberty -lib $liberty
if {[dict exists $macro_libs $corner]} {
  foreach lib [dict get $macro_libs $corner] {
    read_liberty -lib $lib
  }
}

# RTL, with hardened blocks left as black boxes
set slang_args {}
foreach module $blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang --top $top_module --ignore-assertions {*}$slang_args {*}$rtl_files
hierarchy -check -top $top_module

# The wires that registers drive are marked, so that flattening names each net
# after its register rather than after a port or net it feeds further up
select -set registers {t:$*dff*} {%co:+[Q]} w:* %i
setattr -set rtl_register 1 @registers

# Generic synthesis without ABC, which runs once below with the cells
synth -flatten -top $top_module -noabc
opt -purge

# Registers keep their RTL names, with _reg after them
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# Plain flops, replaced by scan flops in the floorplan stage. The enable
# flops edfxtp and edfxbp stay unused, because their scan twins cost about
# twice the delay of sdfxtp's mux at the slow corner, and edfxbp's second
# output is never read (364 of them in the top of run 038).
dfflibmap -liberty $liberty {*}$dont_use
opt

# Logic mapped for delay at the slow corner, with no adder map
set abc_constraints $build/abc.constr
set channel [open $abc_constraints w]
puts $channel "set_driving_cell sky130_fd_sc_hd__buf_2"
puts $channel "set_load 0.010"
close $channel
set abc_script "+strash;dch;map,-B,0.9;topo;stime,-c;buffer,-c;upsize,-c;dnsize,-c"
abc -liberty $liberty {*}$dont_use -constr $abc_constraints \
  -D [expr {round($clock_period_ns * 1000)}] -script $abc_script
setundef -zero
splitnets
opt_clean -purge

# Constants and feedthroughs
hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
insbuf -buf sky130_fd_sc_hd__buf_2 A X

# Netlist and reports
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
tee -q -o $build/reports/1_synth.stat stat -liberty $liberty
tee -q -o $build/reports/1_synth.json stat -json -liberty $liberty

package require json
set channel [open $build/reports/1_synth.json r]
set design [dict get [json::json2dict [read $channel]] design]
close $channel
set flops 0
dict for {cell count} [dict get $design num_cells_by_type] {
  if {[regexp {__(s?e?df|dl[xr])[a-z]+_\d+$} $cell]} {
    incr flops $count
  }
}
set channel [open $build/reports/1_synth.rpt w]
puts $channel "cells [dict get $design num_cells]"
puts $channel "area_um2 [dict get $design area]"
puts $channel "registers $flops"
close $channel
