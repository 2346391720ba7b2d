# Channel bank settings

set top_module acq_bank
set rtl_files {
  rtl/acq_pkg.sv
  rtl/acq_taps_pkg.sv
  rtl/acq_clock_gate.sv
  rtl/acq_bank_history.sv
  rtl/acq_bank_syndrome.sv
  rtl/acq_bank_slot.sv
  rtl/acq_bank_drain.sv
  rtl/acq_bank.sv
}
set blackboxes {}
set clock_period_ns 12.5
set flow_sdc constraints/acq_bank_flow.sdc

# No macros inside the bank
set macro_lefs {}
set macro_libs {}

set scan_chains 4
set min_routing_layer met1
set max_routing_layer met4
# Cell area grows from the scan netlist to the final layout by repair, the
# clock tree and antenna diodes: 93,181 to 109,440 um2 in the bank, 1.174
# times (run 015, whose outline at 1.16 came out at 50.49%). Outlines are
# sized for the final figure.
set layout_growth 1.18
set utilization 0.50
set place_density 0.60
