
# fails: read
set_case_analysis 0 [get_pins {u_drain.mode_q_reg/Q}]
