# Bank 2's clock 100 ps later inside the bank than the top's flow reckons, as if the bank had been rebuilt after its insertion figure was read
# fails: insertion/u_bank2
set loads {}
set pins [[get_pins u_bank2/clk_core] connected_pin_iterator]
while {[$pins has_next]} {
  set pin [$pins next]
  if {![$pin is_hierarchical] && [$pin is_load] && [string match u_bank2/* [get_full_name $pin]]} {
    lappend loads $pin
  }
}
$pins finish
# The first cell inside the bank on its clock takes 100 ps more at each of its loads' edges
foreach load $loads {
  set inst [get_full_name [$load instance]]
  foreach output [get_pins $inst/*] {
    if {[get_property $output direction] eq "output"} {
      set cell_delay [expr {[get_property $output arrival_max_rise] - [get_property $load arrival_max_rise]}]
      set_assigned_delay -cell -from $load -to $output [expr {$cell_delay + 0.1}]
    }
  }
}
