# Flat netlist of the whole design, banks included, for the four-state simulation: yosys -c scripts/fourstate_synth.tcl

yosys -import
package require json
set netlist $::env(FOURSTATE_NETLIST)
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

# Cells and SRAMs as black boxes
read_liberty -lib $liberty
foreach sram {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
  read_liberty -lib $kit/sky130_sram_macros/lib/${sram}_TT_1p8V_25C.lib
}

# RTL as the design description lists it
set channel [open $::env(FOURSTATE_DESIGN) r]
set design [json::json2dict [read $channel]]
close $channel
read_slang --top acq_top --ignore-assertions {*}[dict get $design files]
hierarchy -check -top acq_top

# The steps of the flow's synthesis, flattened through the banks
synth -flatten -top acq_top -noabc
opt -purge
splitnets
yosys rename -wire -suffix _reg t:*DFF*
dfflibmap -liberty $liberty -dont_use *probe* -dont_use *lpflow* -dont_use *edfxtp*
opt
abc -liberty $liberty -dont_use *probe* -dont_use *lpflow* -dont_use *edfxtp*
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
insbuf -buf sky130_fd_sc_hd__buf_2 A X
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $netlist
tee -q -o $netlist.stat stat -liberty $liberty
