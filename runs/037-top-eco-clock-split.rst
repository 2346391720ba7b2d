Top: clock nets split in a two-round post-route ECO
===================================================

Run 035 split the clock leaves that span a replay SRAM in the clock stage, which upset the routing
stage's global routes and balance. Here the split moves to the post-route ECO
(``flow/acq_top/clock_split.tcl``, called from ``flow/acq_top/eco_edits.tcl`` before the clock
balance), and the ECO gains a second round (``flow/eco.tcl``): it extracts the first round's result
again and repairs on it, since the first round times the nets that it changed on global route
estimates (run 032's hold miss inside a split group). Each trial ran the ECO and the final stage by
hand on run 030's routed database in a separate work tree, then ``signoff run --only timing`` and
flat timing on the result (bank from this session's sign-off outputs)::

    trial                                       split          clock pin slew at tt (worst, pins over)
    nets below clock gates, 300 um; far gates   7 nets, 15+19  func 153.8 ps (8), shift and bist 155.2 ps (18)
    every net of the register tree, 250 um     21 nets, 44+18  func passes, shift and bist 155.2 ps (10)
    the same, and nets far from their driver   40 nets, 63     every mode passes

The first form of the round loop shared its variable with the balance loop of eco_edits.tcl, so the
edits ran twice (20 more delay cells); it was run again with the loop variable renamed. In the last
trial, every other timing group passed as well (setup +1.131 ns, hold +0.024 ns, electrical,
port skew), and flat timing passed: setup +1.159 ns, hold +0.024 ns (shift, ff), bank-boundary skew
92 to 213 ps at ss and 47 to 91 ps at ff. The ECO added 136 cells and resized 3 (19,938 cells,
228,206.4 um2), with 0 router and 0 antenna violations. The flow now has this form, with the split
limit at 250 um; the whole sign-off run on a clean checkout is run 038.
