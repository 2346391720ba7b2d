Bank outline at its measured growth, and its sign-off
=====================================================

Run 015's bank grew 1.174 times from the scan netlist (93,181 um2) to its final layout and came out at
50.49% against the 50% target, because the outline had been sized for 1.16. ``layout_growth`` in
``flow/acq_bank/setup.tcl`` is now 1.18, and ``make final-acq_bank views-acq_bank`` rebuilt the bank
from its floorplan (synthesis unchanged).

Floorplan (``build/acq_bank/reports/2_floorplan.rpt``)::

    die_um 345.46 690.92
    core_um 334.42 680.00
    cell_area_um2 93180.6
    tap_area_um2 3783.6

Final stage (``build/acq_bank/reports/6_final.rpt``)::

    ss_100C_1v60 setup_wns_ns 1.940
    ff_n40C_1v95 hold_wns_ns 0.094
    instances_CORE_ANTENNACELL 38
    cell_area_um2 107732.1

Cells and taps fill (107,732 + 3,784) / 227,406 = 49.04% of the core. Routing had no overflow, no
router violation and no antenna violation after one round. ``scripts/bank_port_skew.tcl`` on the
routed bank: mean port-register arrival 2.377 ns at ss and 0.912 ns at ff (2.48 and 0.95 before),
spread 13.8 and 6.5 ps against 100. The top's clock tree now takes those figures from
``flow/acq_top/setup.tcl``.

Whole sign-off run (``signoff run signoff/acq_bank.toml -j 6 --record``), recorded in
``runs/signoff.csv``::

    SIGNOFF PASS acq_bank: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

Its figures: setup +3.026 ns at ss, hold +0.094 ns at ff, utilisation 49.04%, 12.03 mW, static IR drop
0.009%, clock latency 2.47 ns, port skew 0.178 ns, 0 DRC violations, coverage 96.6% of lines and
98.2% of branches, mutants 90% and 75% in control.
