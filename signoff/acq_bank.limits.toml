# Quarteira-ACQ channel bank: the specification's limits
kind = "block"
kit = "sky130hd"
cells = 32000

# Core clock: 80 MHz functional, 25 MHz in scan shift
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "met4"
top_supply_layer = "met4"

# Outline: the 1:2 rectangle that 50% utilization gives for the frozen
# design, 345.46 x 690.92 um (238,685 um2), with room for whole rows and
# sites
[[goal]]
figure = "die_area_um2"
max = 240000
