include = "signoff/acq_bank.limits.toml"
design = "designs/acq_bank.json"

[files]
synth = "build/acq_bank/1_synth.v"
odb = "build/acq_bank/6_final.odb"
gds = "build/acq_bank/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/acq_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acq_bank_shift.sdc"]

# The top's bench builds the rest of the top around the bank, SRAM models included
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/acq_sram_model.sv", "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/acq_sram_model.sv", "tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the bank has no reset synchronizer and no SRAM, so test mode has nothing to switch inside it; the port keeps the bank's test interface the one the plan gives"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain ones and the chains are stitched after placement"

# Bank port budgets: half the period on each side
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 6.25]
output_ns = [0.0, 6.25]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# Hand-off views committed under views/, against the ones this build made
[[rebuilt]]
committed = "views/acq_bank/acq_bank.lef"
built = "build/acq_bank/views/acq_bank.lef"

[[rebuilt]]
committed = "views/acq_bank/acq_bank_*.lib"
built = "build/acq_bank/views/acq_bank_*.lib"
