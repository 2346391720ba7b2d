Top: bank clock pins balanced again in the post-route ECO, on run 030's routed database
======================================================================================

Flat timing of run 033 found every bank's port registers early against the top registers facing
them at ss (482 to 590 ps against 250). The routing stage had balanced the bank pins on global route
parasitics, which took the bank clock trunk round 2,240 um, and delayed the register tree's root to
match; the ECO's detour pass then routed that trunk again at about 950 um. The ECO now balances the
bank pins again on its own extraction, after the detour pass and before repair
(``flow/acq_top/eco_edits.tcl``, with the clock stage's ``balance`` procedure of
``flow/acq_top/clock_procs.tcl`` on SPEF parasitics). ECO and final stage were run by hand with
make's commands on run 030's routed database (``build/acq_top/reports/5_1_eco_clock.rpt``, ns;
late is the bank pin's arrival plus the bank's 2.38 ns against its facing registers' mean)::

    before ss  u_bank0..3 late_ns  -0.445  -0.425  -0.362  -0.342
    delay_cells_banks 4
    after  ss  u_bank0..3 late_ns   0.080   0.100  -0.000   0.018
    after  ff  u_bank0..3 late_ns   0.001   0.010   0.010   0.017

``signoff run --only timing`` on this final stage (out folder of its own): slack passes (setup
+1.088 ns, hold +0.026 ns), electrical passes, clocks fails on the clock pin slew as in run 033.
Flat timing on those outputs (``FLAT_TIMING_TOP`` pointed at them) passed every item::

    mode   corner        setup   hold   skew0   skew1   skew2   skew3
    func   ss_100C_1v60  1.117   0.429  207.0   192.8    91.4   117.0
    func   ff_n40C_1v95  4.281   0.083  -88.4    83.0    44.8    59.7
    shift  ff_n40C_1v95  8.594   0.026  -88.4    83.0    44.8    59.7

The balance leaves bank 0 at +207 ps in its worst pair at ss: the facing registers themselves spread
over about 0.2 ns, and the delay cells come in steps.
