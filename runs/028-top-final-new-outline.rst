Top routed and streamed to GDS on the new outline
=================================================

``make route-acq_top final-acq_top`` at the outline of run 026 with the clock balance of run 027.
Routing stage (``build/acq_top/reports/5_route.rpt``)::

    global_route_overflow 0
    antenna_rounds 3
    antenna_diodes 2198
    route_violations 0
    antenna_violations 0
    ff_n40C_1v95 global_route_hold_wns_ns 0.097

Final stage on the flow's own extraction (``build/acq_top/reports/6_final.rpt``)::

    ss_100C_1v60 setup_wns_ns -2.104
    ss_100C_1v60 hold_wns_ns 0.400
    ff_n40C_1v95 hold_wns_ns 0.068
    cells 19909
    cell_area_um2 228817.0

The GDS was written (``build/acq_top/6_final.gds``). Cells, taps and macros fill (228,817 + 59,984 +
2,474,320) / 6,138,183 = 45.02% of the L core against 45%. The flow-SDC setup figure leaves
``scan_en`` and ``test_mode`` free, and its worst paths were not read before this record; no sign-off
run, flat timing or post-route repair has run on this database yet.
