Top: gated clock leaves split in the clock stage (two trials, not landed)
=========================================================================

Run 033's clock pin slew misses (303 ps at tt against 150) are on leaf nets that span a replay SRAM
and on nets that feed clock gates moved beside their registers. Probe on run 033's final database
and its extraction (ss)::

    u_replay3.u_depuncture.x_erase_reg/CLK  0.454 ns  leaf of 7 pins spread 45 x 506 um, 0.224 pF
    u_replay3.u_collar.compare_data[0][1]   0.434 ns  leaf of 7 pins spread 771 x 161 um, 0.243 pF
    u_score0.u_collar.u_capture1_gate/CLK   0.375 ns  tree net to gates spread 650 x 495 um
    u_replay2.u_collar.u_capture0_gate/CLK  0.359 ns  feed buffer 1,284 um from its gate

The leaf drivers are clkbuf_16, at 0.36 ns of output slew on those loads: the wire goes round the SRAM
(1,230 um of wire for the first leaf, 711 um of it on met1 and met2). Both trials ran the clock
stage by hand on run 030's placed database, then the routing stage, the post-route ECO and the final
stage, and ``signoff run --only timing`` and flat timing on the result.

Trial A split every net of the tree whose loads spread over 300 um (half perimeter) at the widest gap
of its longer side, each group behind a clkbuf_8 (23 nets, 51 buffers), and put a buffer beside each
gate whose feed buffer had climbed far from it (25). Clock pin slew passed; port skew failed
(lock0_hyp[0]_reg 0.536 ns after the mean against 0.5, behind a split leaf of the register tree),
hold in shift missed by 0.017 ns (scan_in[3] into the ring node) and flat skew of bank 0 came to
-339 ps.

Trial B split only nets below a clock gate (7 nets, 15 buffers) and put buffers beside gates far from
their feed (9, and 20 after the climb). The routing stage's global routes then took the register
tree's top net ``clknet_0_clk_core_regs`` round 4,415 um for 787 um of pin spread; its clock balance
put 8 delay cells in front of the bank pins and the ring tree (estimate error -0.98 ns), and its
repair added 1,084 cells (238,550 um2 against 228,302). With the ECO's balance on extraction, clock
pin slew and port skew passed, but electrical failed (a split buffer's input at 1.015 ns against
1.0 at ss), hold in shift missed by 0.037 ns (core to the ring node's acknowledge synchronizer),
flat skew of bank 3 came to -254 ps and a reset path in flat shift timing to -0.090 ns.

Global routing alone on trial B's clock stage database, with the net lengths from
``report_wire_length -global_route`` (um)::

    clock layers       clknet_0_clk_core_regs  bank_clock_trunk  clknet_0_clk_ring
    met3-met4 (flow)   4,415 (routed)          2,212 (routed)
    met2-met4          1,290                   2,401             607
    met2-met5            890                   1,256             455
    no pin_access      1,677                   2,353             559

Only met5 took the trunks direct, and met5 is the supply layer (the top's routing limit is met4).
Neither trial is in the flow; the clock stage is back as in run 033.
