Top: clock leaves split in the post-route ECO (reverted)
========================================================

Run 031 left 18 register clock pins over sign-off's 150 ps at tt, on leaf nets that span a replay
SRAM (the depuncture stage gates' registers stand on both sides of it; 303 ps worst). This run added
two edits to the ECO of run 031's flow, on the same routed database:

- every clock leaf net whose register pins slewed over 0.22 ns at ss got a ``clkbuf_8`` for the half
  of its registers further from the driver, at their mean place (6 leaves);
- ``flow/acq_top/eco_edits.tcl`` put a ``dlygate4sd1_1`` in front of the D pin of each of the ring
  node's 20 result data registers, for the scan-shift hold misses of run 031.

A first form also split the tree's upper nets, whose pins slew up to 0.685 ns at ss (14 of 28
loads of ``clknet_2_3_0_clk_core`` moved behind a new buffer); it was stopped before routing, and the
test was narrowed to leaf nets, whose dummy loads and antenna diodes it now passes over.

Whole sign-off run (signoff 1.6d)::

    FAIL  slack   hold/func/ss_100C_1v60: -0.26497 ns, u_replay1.u_depuncture.x_value[2]_reg/Q
                  to u_replay1.u_depuncture.x_value[0]_reg/SCD (the same in every mode, -0.163 ns at ff)
    FAIL  clocks  slew/func/tt_025C_1v80: 437.73 ps (at most 150), u_replay1.u_depuncture.x_value[0]_reg/CLK;
                  11 of 3375 pins over
    PASS  electrical, antenna, ir, lvs; the core-to-ring shift hold misses of run 031 are gone

The split buffers made a new skew inside the stage group that the ECO's hold repair did not see,
because it timed the changed nets on global route estimates, and the buffer behind the SRAM slewed
worse than the leaf had. The leaf split is taken out of the ECO; the delay cells stay. Run 033 is
the ECO without the split.
