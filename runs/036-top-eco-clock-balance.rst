Top: the post-route ECO balances the whole clock again on extraction
====================================================================

Run 035's trial B showed that the routing stage's balance can go wrong the other way: global routes
that took a trunk of the register tree far round made the stage delay the banks and the ring tree.
``flow/acq_top/eco_edits.tcl`` now strikes the balance again after the detour pass, on the
extraction: delay cells at the register tree's root while a bank or the ring tree is late, then in
front of each bank pin buffer and of the ring tree's root where they are early. (On trial B's routed
database it put 2 cells at the root and 3 at the pins, and brought banks and ring from 1.12 to 1.18
ns late to within 0.06 ns at ss and ff.)

This run is that ECO, with the final stage now extracting in a child session (``flow/extract.tcl``)
and the shift SDC's ``scan_in[3]`` counted from the ring registers, on run 030's routed database,
by hand with make's commands (``build/acq_top/reports/5_1_eco_clock.rpt``)::

    before ss  u_bank0..3  -0.445  -0.425  -0.362  -0.342   clk_ring_registers -0.014
    delay_cells_root 0
    delay_cells_pins 4
    after  ss  u_bank0..3   0.080   0.100  -0.000   0.018   clk_ring_registers -0.014
    after  ff  u_bank0..3   0.001   0.010   0.010   0.017   clk_ring_registers  0.064

Final stage: 19,843 cells, 227,119.1 um2. ``signoff run --only timing`` (own out folder): slack
passes (setup +1.088 ns, hold +0.026 ns), electrical, corners, constrained, sdc and exceptions pass;
clocks fails on the clock pin slew as in run 033 (303 ps at tt, 18 pins in func). Flat timing on
those outputs passes every item: setup +1.117 ns, hold +0.026 ns (shift, ff), bank-boundary skew 91
to 207 ps at ss and 45 to 88 ps at ff, SRAM read paths met. The figures equal run 034's, since the
ring tree stood within the tolerance and no root delay went in.
