Top routed with wider repair margins, and its second sign-off
=============================================================

Run 024 rebuilt the top's routing and final stages from run 023's clock tree database with the
second ``flow/acq_top/eco.tcl``: ``repair_design -slew_margin 50 -cap_margin 50``, and setup repair
with a 0.3 ns margin once the flow SDC's ``scan_en`` bound into the ring node's scan enables is
dropped. Routing stage report (``build/acq_top/reports/5_route.rpt``)::

    global_route_overflow 0
    ss_100C_1v60 global_route_setup_wns_ns -0.363
    ff_n40C_1v95 global_route_hold_wns_ns -0.005
    antenna_rounds 3
    antenna_diodes 2082
    route_violations 0
    antenna_violations 1

Sign-off (``signoff run signoff/acq_top.toml -j 8``, with the lockup latch and the ring-to-core
crossings now listed)::

    SIGNOFF FAIL acq_top (not signed off): 26 passed; failed: antenna, slack, clocks, electrical,
    record; not applicable: frozen, rebuilt, faults

Structure and crossings pass with the new entries. What is left:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause found
   * - slack
     - -0.031 ns func, -0.039 ns bist at ss, ``scan_in[3]`` to ``u_ring_node.result_data_q[7]_reg/SCD``
     - not yet read
   * - electrical
     - 23 pins over the slew limit at ss, worst ``_17935_/A2`` 2.73 ns
     - the net ``net6519`` runs from a ``buf_12`` at (2300, 855) to its load at (1563, 855), 737 um
       apart, but the detailed route goes round a macro by way of (3057, 1276), with about 1 mm on
       met1 alone; 0.60 pF of wire against the estimate that repair used
   * - clocks
     - clock pin slew 263 ps at tt on ``u_replay1.u_collar.capture0_enable_reg/CLK``
     - a leaf net of the tree builder that reaches registers 700 um apart
   * - antenna
     - ``u_replay2.u_reader.request_pointer[7]`` on met1, ratio 515 against 400
     - left after the third round

Hold passed everywhere (0.005 ns in shift at ff the least), the power grid's drop was 0.57%, DRC
and LVS were clean. The flat timing of run 022 (bank registers 0.48 to 0.55 ns late at ss) still
stands for this tree, which was not changed.
