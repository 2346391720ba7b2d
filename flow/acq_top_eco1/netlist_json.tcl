# A synthesized netlist as Yosys JSON, with the kit's and macros' pin directions:
# NETLIST_IN=... NETLIST_OUT=... yosys -c flow/acq_top_eco1/netlist_json.tcl

yosys -import
set ::env(BLOCK) acq_top_eco1
source flow/acq_top_eco1/setup.tcl
read_liberty -lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach lib [dict get $macro_libs ss_100C_1v60] {
  read_liberty -lib $lib
}
read_verilog $::env(NETLIST_IN)
hierarchy -top $top_module
write_json $::env(NETLIST_OUT)
