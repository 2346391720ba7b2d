include = "signoff/acq_top_eco1.limits.toml"
design = "designs/acq_top_eco1.json"
patience = 4

[files]
synth = "build/acq_top_eco1/1_synth.v"
odb = "build/acq_top_eco1/6_final.odb"
gds = "build/acq_top_eco1/6_final.gds"

# Release 1.0's final top, which the ECO edits in place
[frozen]
start = "build/acq_top/6_final.odb"
keep = ["ports", "pins", "outline", "placement"]
# The 221 gates of 1.0's read path and loss watch that the patch left without a load and swept,
# as build/acq_top_eco1/reports/3_patch_removed.txt lists them (flow/acq_top_eco1/patch.tcl).
# The two antenna diodes that went with them are not listed: the check counts no diode as a change.
except = [
  "_19448_", "_19450_", "_19452_", "_19455_", "_19456_", "_19458_",
  "_19462_", "_19463_", "_19464_", "_19465_", "_19468_", "_19469_", "_19471_", "_19473_",
  "_19474_", "_19476_", "_19477_", "_19478_", "_19480_", "_19481_", "_19482_", "_19483_",
  "_19484_", "_19486_", "_19487_", "_19490_", "_19491_", "_19493_", "_19494_", "_19496_",
  "_19497_", "_19498_", "_19499_", "_19500_", "_19501_", "_19506_", "_19507_", "_19509_",
  "_19510_", "_19511_", "_19514_", "_19521_", "_19522_", "_19524_", "_19526_", "_19530_",
  "_19531_", "_19532_", "_19533_", "_19534_", "_19535_", "_19538_", "_19539_", "_19540_",
  "_19542_", "_19543_", "_19544_", "_19545_", "_19548_", "_19551_", "_19553_", "_19554_",
  "_19558_", "_19559_", "_19560_", "_19561_", "_19562_", "_19563_", "_19564_", "_19569_",
  "_19572_", "_19574_", "_19575_", "_19576_", "_19577_", "_19584_", "_19586_", "_19588_",
  "_19590_", "_19593_", "_19594_", "_19595_", "_19596_", "_19597_", "_19599_", "_19600_",
  "_19601_", "_19602_", "_19604_", "_19608_", "_19609_", "_19610_", "_19612_", "_19615_",
  "_19616_", "_19617_", "_19625_", "_19626_", "_19627_", "_19628_", "_19629_", "_19632_",
  "_19633_", "_19634_", "_19637_", "_19638_", "_19639_", "_19640_", "_19642_", "_19643_",
  "_19645_", "_19646_", "_19648_", "_19649_", "_19650_", "_19651_", "_19652_", "_19653_",
  "_19655_", "_19656_", "_19657_", "_19658_", "_19659_", "_20758_", "_20759_", "_20760_",
  "_20761_", "_20764_", "_20765_", "_20766_", "_21463_", "_21464_", "_21465_", "_21467_",
  "_21468_", "_21469_", "_21471_", "_21472_", "_21473_", "_21476_", "_21477_", "_21478_",
  "_21479_", "_21480_", "_21481_", "_21483_", "_21484_", "_21485_", "_21487_", "_21488_",
  "_21489_", "_21490_", "_21491_", "_21615_", "_21617_", "_21618_", "_21619_", "_21621_",
  "_21622_", "_21623_", "_21625_", "_21626_", "_21627_", "_21628_", "_21629_", "_21630_",
  "_21631_", "_21632_", "_21633_", "_21634_", "_21636_", "_21637_", "_21638_", "_21640_",
  "_21641_", "_21642_", "_21643_", "_21644_", "wire6013", "wire6152", "wire6177", "wire6284",
  "wire6293", "wire6295", "wire6296", "wire6297", "wire6298", "wire6299", "wire6300", "wire6358",
  "wire6359", "wire6360", "wire6361", "wire6362", "wire6363", "wire6364", "wire6365", "wire6366",
  "wire6367", "wire6368", "wire7553", "wire7568", "wire7569", "wire7570", "wire7572", "wire7794",
  "wire7807", "wire7826", "wire7833", "wire7834", "wire7835", "wire7847", "wire7848", "wire7849",
  "wire7850", "wire7851", "wire7859", "wire7860", "wire7861", "wire7875", "wire7958"
]
reason = "the carried read path and loss watch replace them, and the patch step sweeps each gate left without a load"

# Targets of the ECO itself, set from the patch before placement: the patch step
# adds 628 cells (560 carried gates and 68 registers, the loss counts and the
# loss watch's repair) and sweeps 223 (build/acq_top_eco1/reports/3_patch.rpt)
[[goal]]
figure = "cells_added"
max = 802
# the 628 patched cells, 120 spares and 8 ties, and up to 46 cells that repair may add

[[goal]]
figure = "cells_moved"
max = 0
# no cell of 1.0 moves: every step legalizes with the others locked

[[goal]]
figure = "cells_resized"
max = 1200
# the area that the patch and spares add is paid for by downsizing, about 3 um2 a cell

[[goal]]
figure = "nets_rerouted"
max = 3000
# the patch's own nets and each downsized cell's two or three nets

[[mode]]
name = "func"
sdc = ["constraints/acq_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acq_top_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/acq_top_bist.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/platform/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/acq_sram_model.sv", "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/platform/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/acq_sram_model.sv", "tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

[[macro]]
name = "acq_bank"
lef = "build/acq_bank/views/acq_bank.lef"
gds = "build/acq_bank/6_final.gds"
lib = { slow = "build/acq_bank/views/acq_bank_ss_100C_1v60.lib", typical = "build/acq_bank/views/acq_bank_tt_025C_1v80.lib", fast = "build/acq_bank/views/acq_bank_ff_n40C_1v95.lib" }
report = "build/signoff/acq_bank/report.json"

[power]
macro_mw = { sky130_sram_2kbyte_1rw1r_32x512_8 = 10.0, sky130_sram_1kbyte_1rw1r_32x256_8 = 10.0 }
# The met5 straps' ends on the die edges, as the floorplan places the supply pins
# (copied from build/acq_top/reports/power_sources.toml, which flow/acq_top/pdn.tcl writes)
sources.VDD = [
  ["met5", 3177.460, 65.280], ["met5", 1.600, 65.280], ["met5", 3177.460, 119.680], ["met5", 1.600, 119.680],
  ["met5", 3177.460, 174.080], ["met5", 1.600, 174.080], ["met5", 3177.460, 228.480], ["met5", 1.600, 228.480],
  ["met5", 3177.460, 282.880], ["met5", 1.600, 282.880], ["met5", 3177.460, 337.280], ["met5", 1.600, 337.280],
  ["met5", 3177.460, 391.680], ["met5", 1.600, 391.680], ["met5", 3177.460, 446.080], ["met5", 1.600, 446.080],
  ["met5", 3177.460, 500.480], ["met5", 1.600, 500.480], ["met5", 3177.460, 554.880], ["met5", 1.600, 554.880],
  ["met5", 3177.460, 609.280], ["met5", 1.600, 609.280], ["met5", 3177.460, 663.680], ["met5", 1.600, 663.680],
  ["met5", 3177.460, 718.080], ["met5", 1.600, 718.080], ["met5", 3177.460, 772.480], ["met5", 1.600, 772.480],
  ["met5", 3177.460, 826.880], ["met5", 1.600, 826.880], ["met5", 3177.460, 881.280], ["met5", 1.600, 881.280],
  ["met5", 3177.460, 935.680], ["met5", 1.600, 935.680], ["met5", 3177.460, 990.080], ["met5", 1.600, 990.080],
  ["met5", 3177.460, 1044.480], ["met5", 1.600, 1044.480], ["met5", 3177.460, 1098.880], ["met5", 1.600, 1098.880],
  ["met5", 3177.460, 1153.280], ["met5", 1.600, 1153.280], ["met5", 3177.460, 1207.680], ["met5", 1.600, 1207.680],
  ["met5", 3177.460, 1262.080], ["met5", 1.600, 1262.080], ["met5", 3177.460, 1316.480], ["met5", 1.600, 1316.480],
  ["met5", 3177.460, 1370.880], ["met5", 1.600, 1370.880], ["met5", 3177.460, 1425.280], ["met5", 1.600, 1425.280],
  ["met5", 1.600, 1479.680], ["met5", 1.600, 1534.080], ["met5", 1.600, 1588.480], ["met5", 1.600, 1642.880],
  ["met5", 1.600, 1697.280], ["met5", 1.600, 1751.680], ["met5", 1.600, 1806.080], ["met5", 1.600, 1860.480],
  ["met5", 1.600, 1914.880], ["met5", 1.600, 1969.280], ["met5", 1.600, 2023.680], ["met5", 1.600, 2078.080],
  ["met5", 1.600, 2132.480], ["met5", 1.600, 2186.880], ["met5", 1.600, 2241.280], ["met5", 1.600, 2295.680],
  ["met5", 1.600, 2350.080]
]
sources.VSS = [
  ["met5", 3177.460, 38.080], ["met5", 1.600, 38.080], ["met5", 3177.460, 92.480], ["met5", 1.600, 92.480],
  ["met5", 3177.460, 146.880], ["met5", 1.600, 146.880], ["met5", 3177.460, 201.280], ["met5", 1.600, 201.280],
  ["met5", 3177.460, 255.680], ["met5", 1.600, 255.680], ["met5", 3177.460, 310.080], ["met5", 1.600, 310.080],
  ["met5", 3177.460, 364.480], ["met5", 1.600, 364.480], ["met5", 3177.460, 418.880], ["met5", 1.600, 418.880],
  ["met5", 3177.460, 473.280], ["met5", 1.600, 473.280], ["met5", 3177.460, 527.680], ["met5", 1.600, 527.680],
  ["met5", 3177.460, 582.080], ["met5", 1.600, 582.080], ["met5", 3177.460, 636.480], ["met5", 1.600, 636.480],
  ["met5", 3177.460, 690.880], ["met5", 1.600, 690.880], ["met5", 3177.460, 745.280], ["met5", 1.600, 745.280],
  ["met5", 3177.460, 799.680], ["met5", 1.600, 799.680], ["met5", 3177.460, 854.080], ["met5", 1.600, 854.080],
  ["met5", 3177.460, 908.480], ["met5", 1.600, 908.480], ["met5", 3177.460, 962.880], ["met5", 1.600, 962.880],
  ["met5", 3177.460, 1017.280], ["met5", 1.600, 1017.280], ["met5", 3177.460, 1071.680], ["met5", 1.600, 1071.680],
  ["met5", 3177.460, 1126.080], ["met5", 1.600, 1126.080], ["met5", 3177.460, 1180.480], ["met5", 1.600, 1180.480],
  ["met5", 3177.460, 1234.880], ["met5", 1.600, 1234.880], ["met5", 3177.460, 1289.280], ["met5", 1.600, 1289.280],
  ["met5", 3177.460, 1343.680], ["met5", 1.600, 1343.680], ["met5", 3177.460, 1398.080], ["met5", 1.600, 1398.080],
  ["met5", 1.600, 1452.480], ["met5", 1.600, 1506.880], ["met5", 1.600, 1561.280], ["met5", 1.600, 1615.680],
  ["met5", 1.600, 1670.080], ["met5", 1.600, 1724.480], ["met5", 1.600, 1778.880], ["met5", 1.600, 1833.280],
  ["met5", 1.600, 1887.680], ["met5", 1.600, 1942.080], ["met5", 1.600, 1996.480], ["met5", 1.600, 2050.880],
  ["met5", 1.600, 2105.280], ["met5", 1.600, 2159.680], ["met5", 1.600, 2214.080], ["met5", 1.600, 2268.480],
  ["met5", 1.600, 2322.880], ["met5", 1.600, 2377.280]
]

[[allow]]
what = "latch"
names = ["scan_lockup_0"]
reason = "lockup latch where top chain 3 passes from its ring-domain flops to its core-domain ones"

# Register access between the ring node and the register file: a four-phase handshake
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset_sync.u_sync.data_out_reg", "u_core_reset_sync.u_sync.first_stage_reg"]
reason = "the core reset is released through its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_ring_n"]
to = ["u_ring_reset_sync.u_sync.data_out_reg", "u_ring_reset_sync.u_sync.first_stage_reg"]
reason = "the ring reset is released through its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regfile.core_ack_q_reg", "u_ring_node.request_q_reg"]
reason = "request and acknowledge of the handshake, each through acq_sync in the receiving domain"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.ring_write_reg", "u_ring_node.ring_address[*]_reg", "u_ring_node.ring_write_data[*]_reg"]
to = ["u_regfile.write_q_reg", "u_regfile.address_q[*]_reg", "u_regfile.write_data_q[*]_reg"]
reason = "the ring node loads the access on the clk_ring edge that raises the request and holds it until the acknowledge falls; the register file takes it only at the core edge after its synchronized request rises, at least two core cycles after the request first reaches the synchronizer, and set_max_delay 12.5 bounds these paths to one core period, so loosening that bound would break the crossing"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.core_read_data_q[*]_reg", "u_regfile.core_status_q[*]_reg"]
to = ["u_ring_node.result_data_q[*]_reg", "u_ring_node.result_unknown_reg"]
reason = "read data and status are stable while the acknowledge is high, and the ring node takes them on its synchronized acknowledge"

[[timing.macro_pin]]
name = ["u_replay*.u_collar.g_sram.u_sram.u_macro/addr0", "u_replay*.u_collar.g_sram.u_sram.u_macro/addr1",
        "u_replay*.u_collar.g_sram.u_sram.u_macro/wmask0", "u_score*.u_collar.g_sram.u_sram.u_macro/addr0",
        "u_score*.u_collar.g_sram.u_sram.u_macro/addr1", "u_score*.u_collar.g_sram.u_sram.u_macro/wmask0"]
reason = "the SRAM Liberty sets a 0.04 ns transition limit on address and mask pins that no kit cell meets; the SDC holds them to its own maximum transition"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain ones and the chains are stitched after placement"

# Port budgets that the specification leaves to the design: clocks and resets by driver only,
# scan ports in the functional modes, and the functional ports in scan shift at their functional values
[[timing.port]]
name = "clk_*"
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "rst_*"
driver = "sky130_fd_sc_hd__buf_2"

# Scan and test ports outside scan shift, at half the period
[[timing.port]]
name = "scan_in*"
modes = ["func", "bist"]
input_ns = [0.0, 6.25]
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "scan_out*"
modes = ["func", "bist"]
output_ns = [0.0, 6.25]
load_ff = 20

[[timing.port]]
name = "scan_en"
modes = ["func", "bist"]
input_ns = [0.0, 6.25]
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "test_mode"
modes = ["func", "bist"]
input_ns = [0.0, 6.25]
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "test_mode"
modes = ["shift"]
input_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_2"

# Functional ports in scan shift keep their functional budgets
[[timing.port]]
name = "sym*"
modes = ["shift"]
input_ns = [0.0, 5.6]
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "vit*"
modes = ["shift"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 4.4]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "lock*"
modes = ["shift"]
output_ns = [0.0, 6.25]
load_ff = 20

[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# Lock-loss counts held at 255: about 600,000 cycles, too long for the bench's own runs.
# It counts for coverage and mutants; make own-checks-eco1 also runs it alone (scripts/long_bench.sh).
[[extra_bench]]
top = "acq_tb"
files = ["build/acq_top_eco1/src/tb/acq_tb_pkg.sv", "build/acq_top_eco1/src/tb/acq_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=saturation"]

# Faults of the ECO: its patch lives in the patched copy under build/acq_top_eco1/src
[[fault]]
name = "eco1_clear_wins"
patch = "tests/faults/eco1_clear_wins.patch"
fails = "bench"

# Release 1.1's hand-off views of the top, committed under views/ by make handoff-views,
# against the ones this build made
[[rebuilt]]
committed = "views/acq_top_eco1/acq_top.lef"
built = "build/acq_top_eco1/views/acq_top.lef"

[[rebuilt]]
committed = "views/acq_top_eco1/acq_top_*.lib"
built = "build/acq_top_eco1/views/acq_top_*.lib"
