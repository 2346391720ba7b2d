# Copy of constraints/acq_bank_shift.sdc, written by make handoff-views
# acq_bank, scan shift mode

# Core clock
create_clock -name clk_core -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.3 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# The tester shifts the chains
set_case_analysis 1 [get_ports scan_en]
# Scan test mode
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
# The timing views leave the clock port undriven, because write_timing_model
# would add the driver's delay to every arc of the view.
if {![info exists ::timing_views]} {
  set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [get_ports clk_core]
}
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs -no_clocks]
set_load 0.010 [all_outputs]

# Transition limit on every pin, as at the top
set_max_transition 1.0 [current_design]

# Port budgets, half the period on each side of the boundary
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# The reset comes from the top's synchronizer, so its release is timed like
# any other input and recovery and removal are checked against this budget.
set_input_delay {*}$outside -max 20.0 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0.0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 20.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]

# Variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
