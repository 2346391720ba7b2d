Top: post-route ECO with detours routed again and the shift-hold delay cells
=============================================================================

The ECO of df8c532 on run 030's routed database (both stages run by hand with the commands that
``make`` uses, as in run 031): 36 detoured nets routed again, 20 delay cells in front of the ring
node's result data registers, then repair on the extraction. ``5_1_eco.rpt``::

    before ss setup_wns_ns -0.830 (scan_en paths excluded)   before ff hold_wns_ns 0.037
    before slew_violations 0, capacitance_violations 0
    cells_added 40, cells_resized 3, nets_rerouted 55, route_violations 0, antenna_violations 0

Final stage: 19,842 cells, 227,129.1 um2; utilization (227,129 + 59,984 + 2,474,320) / 6,138,183 =
44.99% of the L core.

Whole sign-off run (signoff 1.6d)::

    PASS  slack        69 of 69 items passed
    PASS  electrical   28 of 28;  PASS antenna;  PASS ir;  PASS drc 3 of 3;  PASS lvs 12 of 12
    SIGNOFF FAIL acq_top (not signed off): 29 passed; failed: clocks, record
    figures: setup_slack_ns=1.6215 hold_slack_ns=0.024658 power_mw=158.94 wire_length_um=1.5425e+06
    FAIL  clocks       slew/func/tt_025C_1v80: 303.34 ps (at most 150), u_replay3.u_depuncture.x_erase_reg/CLK;
                       18 of 3375 pins over (33 in shift and bist); port skew passes in every mode

Flat timing (``make flat-timing``)::

    mode   corner        setup   hold   skew0   skew1   skew2   skew3  sram_setup sram_hold
    func   ss_100C_1v60  1.246  0.293  -590.1  -545.3   482.5  -484.1   4.616     6.112
    func   ff_n40C_1v95  4.367  0.030  -196.1  -177.5   154.3  -154.1   5.167     6.380
    shift  ff_n40C_1v95  8.608  0.025  -196.1  -177.5   154.3  -154.1  18.917    20.130
    bist   ss_100C_1v60  1.244  0.293  -590.1  -545.3   482.5  -484.1   4.616     6.112

Compared with run 030: electrical and port skew now pass, the worst clock pin slew fell from 592 to
303 ps, and flat bank-boundary skew from 1,021 to 590 ps at ss. What is left is the clock pin slew on
leaves that span a replay SRAM and the bank pins' balance, which the routing stage struck for a bank
clock trunk that the ECO has since shortened by 1.3 mm.
