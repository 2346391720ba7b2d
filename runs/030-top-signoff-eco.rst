Top: gates beside their registers, post-route ECO, whole sign-off and flat timing
===================================================================================

Flow at a003caf (``make route-acq_top final-acq_top``, 8 threads). The clock stage now moves each
clock gate and the root buffer of its gated tree to the register nearest its registers' mean place
after the tree is built, and puts a ``clkbuf_16`` at the ``clk_ring`` pin (run 029). The final stage
reads the post-route ECO's database.

Clock stage (``build/acq_top/reports/4_cts.rpt``, flow SDC, placement parasitics)::

    ss_100C_1v60 hold_wns_ns  0.379   (run 029: -1.192)
    ff_n40C_1v95 hold_wns_ns  0.081   (run 029: -0.476)
    ss_100C_1v60 setup_wns_ns -1.135  (test_mode into the banks' resets, flow SDC only)

Routing stage: 0 overflow, 0 router violations, 2,289 diodes, 1 antenna net left after three
rounds. Post-route ECO (``5_1_eco.rpt``), on OpenRCX extraction with the flow SDC less the
``scan_en`` paths into the ring node::

    before ss setup_wns_ns -0.616     before ff hold_wns_ns -0.162 (tns -10.881)
    before slew_violations 7
    cells_added 198 (135 hold buffers), cells_resized 4, nets_rerouted 366
    access_retries 0, antenna_rounds 1, route_violations 0, antenna_violations 0, 280 s

Final stage on the flow's own extraction (``6_final.rpt``): hold +0.239 ns at ss and +0.028 ns
at ff; setup -3.513 ns at ss from ``scan_en`` into the ring node, which every sign-off mode holds;
20,000 cells, 228,733.1 um2.

Whole sign-off run, ``signoff run signoff/acq_top.toml -j 8`` (signoff 1.6d, 17 minutes)::

    SIGNOFF FAIL acq_top (not signed off): 27 passed; failed: ir, clocks, electrical, record
    PASS  slack        69 of 69 items passed
    PASS  antenna, drc (3 of 3), lvs (12 of 12), routing, crossings, structure, equiv, coverage, mutants
    FAIL  electrical   slew/func/ss_100C_1v60: 7 pins over; worst _10728_/A 2.608 ns (at most 1)
    FAIL  clocks       port_skew/func/ss_100C_1v60/clk_core: 0.57348 ns (at most 0.5), 17 of 123 port registers over
                       slew/func/tt_025C_1v80: 592.22 ps (at most 150), u_replay2.u_collar.mismatch_address[4]_reg/CLK
    ERROR ir           power.sources: ['met5', 1589.53, 1207.68] lies on no wire of VSS
    figures: setup_slack_ns=1.434 hold_slack_ns=0.000948 power_mw=159.13 wire_length_um=1.559e+06

The IR error came from the configuration: ``flow/acq_top/pdn.tcl`` listed the middle of the supply
port's first pin, which holds every strap end, as a feed point. With that point dropped from
``signoff/acq_top.toml`` (and from what pdn.tcl writes), ``signoff run --only ir`` passes: 0.574%
on VDD and 0.583% on VSS (10.5 mV), against 2%.

The clock failures have one cause. On the flow's extraction the top registers' arrivals at ss split
into two groups, 2,300 between 4.6 and 5.1 ns and 968 between 5.5 and 5.7 ns; on global route
parasitics of the clock stage's database they lay within 4.33 to 4.65 ns (5th to 95th
percentile). All 968 late registers hang below ``clkbuf_1_0_0_clk_core_regs``, whose net the
detailed router took about 2 mm round the banks: down the channel between banks 2 and 3 to the die's
bottom edge, west along it and up the channel between banks 1 and 2, where its loads stand in the
strip above the banks, crowded with the banks' north-edge pins. Extracted, that net holds 0.498 pF
and slews 0.75 ns. The electrical misses are the same kind of detour on two data nets.

Flat timing (``make flat-timing`` on ``build/signoff/acq_top`` of this run and
``build/signoff/acq_bank``, rebuilt this session, SIGNOFF PASS, figures equal to run 025)::

    mode   corner        setup   hold   skew0   skew1   skew2   skew3  sram_setup sram_hold
    func   ss_100C_1v60  1.278  0.232 -1020.6  -976.1  -937.0  -939.5   4.236     6.132
    func   ff_n40C_1v95  4.313  0.023  -354.1  -335.7  -322.7  -322.9   5.057     6.432
    shift  ff_n40C_1v95  8.554  0.001  -354.1  -335.7  -322.7  -322.9  18.807    20.182
    bist   ss_100C_1v60  1.248  0.296 -1020.6  -976.1  -937.0  -939.5   4.236     6.132

Every bank's worst pair ends on a ``u_drain_return_pipe`` register in the late half of the tree.
Final utilization: (228,733 + 59,984 + 2,474,320) / 6,138,183 = 45.01% of the L core.
