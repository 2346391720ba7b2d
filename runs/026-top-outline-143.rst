Top on the outline of layout growth 1.43: placement and clock stage
===================================================================

This record was written after the run, from its row in ``runs.csv`` and from the accounts of runs
027 and 029, which start from it; the run's logs are no longer on the machine, and nothing below was
read again from them.

The top's outline came from the measured growth of the earlier top layout (``layout_growth`` 1.43
in ``flow/acq_top/setup.tcl``): a die of 3179.06 x 2390.88 um, on which the placed top filled
44.27% of the L core (``make floorplan-check``). Clock stage on placement parasitics with the flow
SDC::

    ss_100C_1v60 setup_wns_ns -1.137   setup_tns_ns -90.162   hold_wns_ns -1.192
    cell_area_um2 205,296.9

The setup misses are the flow SDC's scan_en crossing into the ring node, whose bound counts from the
core registers' mean arrival (the routing stage's hook drops those paths). The hold miss came from a
delay cell that the clock stage put in front of u_replay3.u_depuncture's stage gate: the tree
builder had moved the gate onto the mean place of its registers, which lay on the replay SRAM, and
legalization took the gate and its root buffer 213 um apart, with the delay cell driving the wire.

What it decided: the clock balance on global routes of run 027 started from this tree, and the
clock stage of run 030 (a003caf) moves each gate and its gated root buffer to the register nearest
its registers' mean place.
