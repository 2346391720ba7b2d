# acq_top, functional mode

# Clocks
create_clock -name clk_core -period 12.5 [get_ports clk_core]
create_clock -name clk_ring -period 40.0 [get_ports clk_ring]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Scan shift is off in functional use
set_case_analysis 0 [get_ports scan_en]
# Test mode is off in functional use
set_case_analysis 0 [get_ports test_mode]
# The MBIST controller leaves the SRAM inputs to the functional units
set_case_analysis 0 [get_pins u_mbist.bist_select_q_reg/Q]

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [get_ports {lock* ring_out_* scan_out*}]
set_load 0.010 [get_ports {vit*_x* vit*_y* vit*_valid}]

# Transition limit on every pin. OpenSTA takes one only for the whole design,
# so this is also the limit of the SRAM address and mask pins, whose own
# 0.04 ns lies where their tables end and is met by no cell.
set_max_transition 1.0 [current_design]

# Port budgets
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set ring_outside [at_mean_arrival clk_ring]

# Symbol inputs, from the carrier recovery across the die
set_input_delay {*}$core_outside -max 5.6 [get_ports sym*]
set_input_delay {*}$core_outside -min 0.0 [get_ports sym*]

# Viterbi hand-off, to the decoder in the notch
set_input_delay {*}$core_outside -max 4.4 [get_ports vit*_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports vit*_ready]
set_output_delay {*}$core_outside -max 4.4 [get_ports {vit*_x* vit*_y* vit*_valid}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {vit*_x* vit*_y* vit*_valid}]

# Lock status
set_output_delay {*}$core_outside -max 6.25 [get_ports lock*]
set_output_delay {*}$core_outside -min 0.0 [get_ports lock*]

# Register ring
set_input_delay {*}$ring_outside -max 18.0 [get_ports ring_in_*]
set_input_delay {*}$ring_outside -min 0.0 [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max 18.0 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0.0 [get_ports ring_out_*]

# Scan ports, half the period here and 10 ns in scan shift
set_input_delay {*}$core_outside -max 6.25 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_en test_mode}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_en test_mode}]
# Top chain 3 starts with the ring node's flops, so its scan input is timed
# against the ring clock
set_input_delay {*}$ring_outside -max 6.25 [get_ports {scan_in[3]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {scan_in[3]}]
set_output_delay {*}$core_outside -max 6.25 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0.0 [get_ports scan_out*]

# Resets
set_input_delay {*}$core_outside 0.0 [get_ports rst_core_n]
set_input_delay {*}$ring_outside 0.0 [get_ports rst_ring_n]
# Both resets are asynchronous pins that reach only their synchronizers here.
# Bound the path to them and leave out the hold check.
set_max_delay 12.5 -ignore_clock_latency -from [get_ports {rst_core_n rst_ring_n}]
# No hold check on the asynchronous reset pins
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]

# Clock domain crossings
# clk_core and clk_ring are asynchronous, and every crossing ends in a
# synchronizer or in a register that a synchronized handshake loads. One core
# period bounds the skew between a handshake and its data.
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
# Same bound from the ring to the core. The ring node loads the access on the
# edge that raises its request, and the register file takes it at the core edge
# after its synchronized request rises, at least two core cycles after the
# request reaches the synchronizer. That holds only while these paths take at
# most one core period, so loosening this bound would break the crossing.
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
# No hold check across the asynchronous crossing
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
# No hold check across the asynchronous crossing
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]

# Variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
# The SRAMs have typical models only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]
# The SRAMs have typical models only
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]
