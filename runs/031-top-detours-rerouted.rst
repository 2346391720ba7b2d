Top: detoured nets routed again in the post-route ECO
=====================================================

Run 030's clock misses traced back to one trunk net of the register tree. Its routed wire was
measured by decoding the database's wire (the router's own length is not exposed to Tcl)::

    clknet_1_0_0_clk_core_regs  routed 2,702 um  pin spread 394 um

Global routes of the same net, on the clock stage's database and again at the start of the routing
stage, put it at 0.143 pF, against 0.498 pF extracted. A trial on run 030's ECO database removed
the wires of the five clock nets whose wire exceeded twice their pin spread plus 150 um, ran
``global_route`` and ``detailed_route`` again: the trunk came back at 480 um, leaf 131 at 590 um,
the bank clock trunk at 937 um, with 0 router violations. In the ECO stage the first form removed
the wires after a global route, and the 36 nets came back as long as before (2,700 um for the
trunk): the global router followed the wires that were still there. Removing them first worked.

``flow/eco.tcl`` now does this for every signal and clock net before it extracts. Run 031 is run
030's routed database through that ECO and the final stage (both run by hand with the commands
that ``make`` uses; the floorplan stage's hash had changed only in the feed points that pdn.tcl
writes, so ``make`` would have rebuilt the top from its floorplan).
``build/acq_top/reports/5_1_eco_detours.rpt`` (the largest changes, um)::

    net                            before  spread  after
    clknet_1_0_0_clk_core_regs      2702    399     480
    clknet_leaf_131_clk_core_regs   1882    439     557
    bank_clock_trunk_net7332        2240    882     954
    _05544_                         2583    460     474
    net6621                         3105    454     943

36 nets were routed again. On the flow's extraction afterwards: 0 slew and capacitance misses, hold
+0.289 ns at ss and +0.037 ns at ff before any hold repair (run 030: -0.186 and -0.162 ns); the ECO
added 19 cells (run 030: 198). The top registers' arrivals at ss now lie within 4.73 to 4.99 ns
(5th to 95th percentile, maximum 5.20 ns), against two groups at 4.6 to 5.1 and 5.5 to 5.7 ns.

Whole sign-off run (signoff 1.6d)::

    SIGNOFF FAIL acq_top (not signed off): 28 passed; failed: slack, clocks, record
    PASS  electrical   28 of 28;  PASS ir;  PASS antenna;  PASS drc 3 of 3;  PASS lvs 12 of 12
    FAIL  slack        hold/shift/ff_n40C_1v95: -0.00329 ns, u_regfile.core_read_data_q[14]_reg/Q
                       to u_ring_node.result_data_q[14]_reg/D; 3 of 7904 endpoints miss, by 0.006068 ns in all
    FAIL  clocks       slew/func/tt_025C_1v80: 303.34 ps (at most 150), u_replay3.u_depuncture.x_erase_reg/CLK;
                       18 of 3375 pins over (33 in shift and bist); port skew passes in every mode
    figures: setup_slack_ns=1.6199 hold_slack_ns=-0.00329 power_mw=158.94 wire_length_um=1.5424e+06

Flat timing on these outputs: setup +1.242 ns, hold -0.003 ns (shift, ff, the same path), SRAM read
paths met; bank-boundary skew 484 to 592 ps at ss and 155 to 197 ps at ff against 250 ps. The bank
clock trunk, now 1.3 mm shorter, brings the bank pins earlier than the routing stage balanced them
for.

The hold misses are crossings that the flow SDC cuts for hold (the clocks are asynchronous in
function), and that scan shift times on one waveform. An attempt to add the shift mode to the ECO
session as a second STA mode stopped in the sign-off SDC helper (``sym0_valid already has an input
delay with a reference pin``).
