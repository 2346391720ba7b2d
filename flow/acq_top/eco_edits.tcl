# Top edits in the post-route ECO, before its repair

# Scan-shift hold into the ring node's result data registers
# They take the register file's read data across from clk_core. In scan
# shift both clocks carry the tester's one waveform, and sign-off found
# three of them 1 to 3 ps short of hold at ff (u_ring_node.result_data_q[14],
# [22] and [0], run 031). The flow SDC cuts hold between the clocks, as it
# must for the functional crossing, so repair never sees these paths. A
# delay cell goes in front of the D pin of each result data register that
# the netlist holds (20 in run 033); the crossing's setup bound is 12.5 ns.
set result_delays 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match {u_ring_node.result_data_q*_reg} [$inst getName]]} {
    continue
  }
  set d_pin [$inst findITerm D]
  set box [$d_pin getBBox]
  insert_buffer -net [[$d_pin getNet] getName] -load_pins [list "[$inst getName]/D"] \
    -buffer_cell sky130_fd_sc_hd__dlygate4sd1_1 \
    -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
    -buffer_name eco_shift_hold -net_name eco_shift_hold_net
  incr result_delays
}
puts "ECO: $result_delays delay cells in front of the ring node's result data registers"
