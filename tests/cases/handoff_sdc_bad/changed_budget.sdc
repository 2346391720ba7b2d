
# fails: ports
set_output_delay 6.2500 -clock [get_clocks {clk_core}] -max [get_ports {drain_valid}]
