# ECO step 5_2: fill cells in the sites that the repair step left empty
#
# In build 049 the repair step's last fill left the channel between bank 0 and
# bank 1 (x 340 to 400 um, y 0 to 240 um) without fill, so the wells there
# broke into islands and LVS found VDD in two pieces. The same filler_placement
# in a new session on the repair step's database fills those sites. Only fill
# cells go in here: the wires are routed, and a decap's metal beside them can
# break met1 spacing.

source flow/load.tcl
read_db $build/5_1_repair.odb

# Fill in every free site
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before $inst 1
}
filler_placement {sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect

set placed {}
foreach inst [$block getInsts] {
  if {![dict exists $before $inst]} {
    lappend placed $inst
  }
}
set xs {}
set ys {}
foreach inst $placed {
  lappend xs [lindex [$inst getLocation] 0]
  lappend ys [lindex [$inst getLocation] 1]
}
write_db $build/5_2_fill.odb

set report [open $build/reports/5_2_fill.rpt w]
puts $report "fill_placed [llength $placed]"
if {[llength $placed]} {
  puts $report [format "fill_box_um %.1f %.1f %.1f %.1f" \
    [ord::dbu_to_microns [tcl::mathfunc::min {*}$xs]] [ord::dbu_to_microns [tcl::mathfunc::min {*}$ys]] \
    [ord::dbu_to_microns [tcl::mathfunc::max {*}$xs]] [ord::dbu_to_microns [tcl::mathfunc::max {*}$ys]]]
}
puts $report "seconds [stage_seconds]"
close $report
