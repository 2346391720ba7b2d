# Top changes at the routing stage

# Electrical repair with a wider margin
# Long nets came out of extraction well above their global route estimate:
# an inv_4 with ten loads read 412 fF against 361, and 39 pins had slews up
# to 1.97 ns at ss, after the stage's repair at 20%.
with_free_constants {
  repair_design -slew_margin 50 -cap_margin 50
}

# Setup repair once more, with a margin
# Bank 0's scan_out[0] to its port met by 0.063 ns on global route
# parasitics and missed by 0.196 ns once extracted, on 2 mm of buffered
# wire, so setup keeps a 0.3 ns margin here.
repair_timing -setup -hold -setup_margin 0.3 -hold_margin $hold_margin -repair_tns 100
