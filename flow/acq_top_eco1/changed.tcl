# Registers and ports whose next state differs between 1.0's synthesized top and the patched one,
# run as: yosys -c flow/acq_top_eco1/changed.tcl

yosys -import
set ::env(BLOCK) acq_top_eco1
source flow/acq_top_eco1/setup.tcl
set build build/acq_top_eco1

# Cell functions, and the macros as black boxes
# The clock gates have no function in Liberty, so a stand-in passes the
# clock while the enable or the test enable is high.
read_liberty -ignore_miss_func $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach lib [dict get $macro_libs ss_100C_1v60] {
  read_liberty -lib $lib
}
read_verilog flow/acq_top_eco1/clock_gate_model.v

# Both netlists, flat
read_verilog build/acq_top/1_synth.v
yosys rename $top_module gold
read_verilog $build/1_synth.v
yosys rename $top_module gate
hierarchy -check
flatten gold gate
async2sync

# Gates are numbered afresh by each synthesis, so only named wires are matched
yosys rename -hide gold/w:_* gate/w:_*
opt_clean

# Each matched wire against its counterpart, one cycle deep
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 2
tee -o $build/reports/2_changed.rpt equiv_status
