# Top changes at the routing stage

# Electrical repair with a wider margin
# Long nets came out of extraction well above their global route estimate:
# an inv_4 with ten loads read 412 fF against 361, and 39 pins had slews up
# to 1.97 ns at ss, after the stage's repair at 20%.
repair_design -slew_margin 50 -cap_margin 50

# Setup repair once more, without the scan_en crossing
# The flow SDC bounds scan_en into the ring node's scan enables by the 12.5 ns
# crossing delay, counted from the core registers' mean arrival, so those
# paths start 4.8 ns late and miss by about 1 ns whatever repair does. Repair
# stopped on them and left real misses, such as bank 0's scan_out[0] to its
# port, which failed the func SDC by 0.219 ns after extraction. The sign-off
# modes all hold scan_en constant, so this session drops those paths.
# That port path met by 0.063 ns on global route parasitics and missed by
# 0.196 ns once extracted, on 2 mm of buffered wire, so setup keeps a
# 0.3 ns margin here.
source flow/acq_top/eco_exceptions.tcl
repair_timing -setup -hold -setup_margin 0.3 -hold_margin $hold_margin -repair_tns 100
