# Top exceptions for repair in the routing stage (flow/acq_top/eco.tcl) and
# the post-route ECO (flow/eco.tcl): the flow SDC bounds scan_en
# into the ring node's scan enables by the crossing delay, counted from the
# core registers' mean arrival, so those paths miss by about 1.9 ns whatever
# repair does (run 029 on extracted parasitics), and repair would stop on
# them. Every sign-off mode holds scan_en constant.
set_false_path -from [get_ports scan_en] -to [get_clocks clk_ring]
