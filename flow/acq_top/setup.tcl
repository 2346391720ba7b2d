# Top level settings

set top_module acq_top
set rtl_files {
  rtl/acq_pkg.sv
  rtl/acq_taps_pkg.sv
  rtl/acq_score_pkg.sv
  rtl/acq_sync.sv
  rtl/acq_reset_sync.sv
  rtl/acq_clock_gate.sv
  rtl/acq_pipe.sv
  rtl/acq_sram_256x32.sv
  rtl/acq_sram_512x32.sv
  rtl/acq_bist_collar.sv
  rtl/acq_symbol_input.sv
  rtl/acq_score_engine.sv
  rtl/acq_arbiter.sv
  rtl/acq_lock_control.sv
  rtl/acq_replay_writer.sv
  rtl/acq_replay_reader.sv
  rtl/acq_depuncture.sv
  rtl/acq_skid_buffer.sv
  rtl/acq_replay.sv
  rtl/acq_mbist.sv
  rtl/acq_ring_node.sv
  rtl/acq_regfile.sv
  rtl/acq_top.sv
}

# The banks come in as the black box that their Liberty view defines. Read
# from its RTL as a black box, the bank kept a generate parameter that
# stopped the hierarchy check.
set blackboxes {}
set clock_period_ns 12.5
set mode_sdcs {
  func constraints/acq_top_func.sdc
  shift constraints/acq_top_shift.sdc
  bist constraints/acq_top_bist.sdc
}

# Macros: the SRAMs' run-time views and the bank's abstract and timing views
set srams {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
set macro_lefs {}
foreach sram $srams {
  lappend macro_lefs build/platform/$sram.lef
}
lappend macro_lefs build/acq_bank/views/acq_bank.lef

# Layouts that the final stage streams in for the macros
set macro_gds {}
foreach sram $srams {
  lappend macro_gds $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$sram.gds
}
lappend macro_gds build/acq_bank/6_final.gds

# The SRAMs have a typical view only, which every corner reads
set macro_libs {}
foreach macro_corner {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95} {
  set libs {}
  foreach sram $srams {
    lappend libs build/platform/${sram}_TT_1p8V_25C.lib
  }
  lappend libs build/acq_bank/views/acq_bank_$macro_corner.lib
  dict set macro_libs $macro_corner $libs
}

# Scan: chain 3 starts with the ring-domain registers and goes on, after a
# lockup latch, with core ones. No chain ends on a synchronizer's first stage.
set scan_chains 4
set scan_clock_order {clk_ring clk_core}
set scan_avoid_ends {*.first_stage_reg}

# Layers and density
set min_routing_layer met1
set max_routing_layer met4
# Cell area grows from the scan netlist to the final layout by repair, the
# clock tree, delay cells and antenna diodes: at the top from 158,588 to
# 228,206 um2 (run 038), 1.439 times, far more than the bank's 1.17, because
# its long nets take repair buffers and 2,289 diodes. At 1.43 the final
# layout came out at 45.01%, so the outline is sized for 1.45.
set layout_growth 1.45
set utilization 0.45

# The bank's own clock insertion to its port registers as the top's timer
# sees it (ns): the mean arrival at the bank's 31 port registers less the
# arrival at the bank clock pin buffer's output, which drives the bank pin
# from 3 um away. Flat timing of run 041 reads 2.578 ns at ss and 0.991 at
# ff, within 1 ps in all four banks, and checks this figure against its own
# measure on every run (item insertion, within 30 ps). The top drives each bank pin early
# by this much. The bank alone reads more (2.654 ns at ss in
# scripts/bank_port_skew.tcl), because its SDC drives the pin from a buf_2.
# The figure before run 042, 2.38 ns from run 025's bank, put the banks'
# port registers 0.2 ns after their pins' target at ss in run 041.
set bank_port_insertion_ns {ss_100C_1v60 2.58 ff_n40C_1v95 0.99}

# Antenna repair on the global routes uses jumpers only. Its diodes, 1,877
# for 394 nets, made global routing too congested to go on (GRT-0232 and
# GRT-0183), so diodes wait for the routed wires.
set antenna_jumpers_only 1

# Placement spreads the top's cells to 40%. At 60% the logic packed into the
# channel above the banks, and global routing overflowed there.
set place_density 0.40
