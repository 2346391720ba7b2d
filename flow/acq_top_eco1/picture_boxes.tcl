# Boxes of the ECO's new cells and spares in its final database, for scripts/eco_picture.py

source flow/load.tcl
read_db $build/6_final.odb
set block [ord::get_db_block]
set boxes [open $build/reports/6_final_eco_boxes.txt w]
proc box_line {kind inst} {
  set box [$inst getBBox]
  return [format "%s %.2f %.2f %.2f %.2f" $kind [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
set channel [open $build/reports/3_patch_added.txt r]
foreach line [split [string trim [read $channel]] "\n"] {
  set inst [$block findInst [string range $line 0 [string first " " $line]-1]]
  if {$inst eq "NULL"} {
    error "new cell of $line is not in the final database"
  }
  puts $boxes [box_line new $inst]
}
close $channel
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    puts $boxes [box_line spare $inst]
  }
}
close $boxes
