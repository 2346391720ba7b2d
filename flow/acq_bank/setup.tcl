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
set mode_sdcs {
  func constraints/acq_bank_func.sdc
  shift constraints/acq_bank_shift.sdc
}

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
# Placement spreads the cells over the whole core: the placed cells fill
# about 44.5% of it, and the target leaves 2.5 points above that. At 0.60
# the cells packed toward the north pin edge and left the south quarter at
# 6% (run 038), and at 0.52 at 25%.
set place_density 0.47
