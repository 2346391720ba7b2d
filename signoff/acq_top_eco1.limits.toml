# Quarteira-ACQ top level after its first functional ECO: the specification's limits, the same as the top's
kind = "block"
kit = "sky130hd"
cells = 32000

[timing]
max_delay_ns = 12.5

# Core clock: 80 MHz in functional and MBIST modes, 25 MHz in scan shift
[[timing.clock]]
name = "clk_core"
modes = ["func", "bist"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# Ring clock: 25 MHz, asynchronous to the core clock
[[timing.clock]]
name = "clk_ring"
modes = ["func", "bist", "shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# Symbol inputs: the recovery block sits across the die
[[timing.port]]
name = "sym*"
modes = ["func", "bist"]
input_ns = [0.0, 5.6]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20
against = "mean"

# Viterbi hand-off: the decoder abuts the notch
[[timing.port]]
name = "vit*"
modes = ["func", "bist"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 4.4]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10
against = "mean"

# Lock status
[[timing.port]]
name = "lock*"
modes = ["func", "bist"]
output_ns = [0.0, 6.25]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20
against = "mean"

# Register ring, on the ring clock
[[timing.port]]
name = "ring_*"
modes = ["func", "bist"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20
against = "mean"

# Scan data, shift mode only
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20
against = "mean"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20
against = "mean"

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# Throughput: depunctured pairs per 1,000 cycles, lowest carrier, workload run
[[goal]]
figure = "bench_pairs_per_kcycle"
min = 1000

# Lock decision within 256 cycles of a window's last symbol
[[goal]]
figure = "bench_lock_latency_cycles"
max = 256

# Full MBIST run under 40,000 cycles
[[goal]]
figure = "bench_mbist_cycles"
max = 39999

# Outline: the L that 45% utilization gives for the frozen design. Its
# bounding box is 3,179.06 x 2,390.88 um (7,600,751 um2); the bound leaves
# room for whole rows and sites, and for the small growth that brings the
# final utilization back to 45%.
[[goal]]
figure = "die_area_um2"
max = 7650000
