
# fails: commands
set_output_delay {*}[at_mean_arrival clk_core] -max 6.25 [get_ports {drain_valid}]
