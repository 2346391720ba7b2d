Top clock tree balanced again on global route parasitics
========================================================

``flow/acq_top/clock_route.tcl`` runs in the routing stage after global routing, on run 026's clock
tree at the new outline. Its first form stopped twice: ``insert_buffer -location`` ended the session
with signal 8 in ``Opendp::pointOffMacro`` until the detailed placer had run once, and arrivals on
global routes could not be brought up to date while cells went in::

    [ERROR EST-0104] inconsistent parasitics state

So the script measures each group's lateness once on global routes and once on placement
parasitics, and inserts delay cells on placement parasitics towards a target shifted by the
difference. From ``build/acq_top/reports/5_route_clock.rpt`` (ns; late is the bank's port registers,
the pin arrival plus the bank's own 2.377 ns, against the mean of the top registers facing them)::

    estimate_error_ns u_bank0 0.500   (u_bank1 0.503, u_bank2 0.494, u_bank3 0.497, ring 0.348)
    before ss u_bank0..3 late_ns  0.464  0.479  0.532  0.550
    before ff u_bank0..3 late_ns  0.145  0.155  0.175  0.184
    delay_cells_root 1
    delay_cells_pins 2
    after  ss u_bank0..3 late_ns -0.137 -0.122 -0.069 -0.051
    after  ff u_bank0..3 late_ns -0.064 -0.055 -0.034 -0.026
    after  ss free_registers_ns 4.941, ring_registers_ns 5.097

On global route parasitics the banks now stand within 0.14 ns of the registers facing them at ss,
against 0.55 ns before, and within the 250 ps of R11. The one root delay cell overshot by up to
0.14 ns at ss; the ring tree came out 0.16 ns after the core registers. These figures rest on global
route parasitics, which agreed with extraction within 65 ps in run 023; the routing, final stage,
extraction and flat timing of this tree had not finished when this record was written.
