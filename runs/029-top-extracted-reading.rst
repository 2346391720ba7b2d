Top rebuilt from a clean build folder and read on extracted parasitics
======================================================================

The build folder was empty at the start of this session. ``make views-acq_bank route-acq_top`` at
9696674 rebuilt both levels; every stage report of the bank and the top's routing report
(``5_route.rpt``: 0 overflow, 0 router and 0 antenna violations, 2,198 diodes, 19,909 cells,
228,817.0 um2) came out equal to runs 025 and 028, at 8 threads.

The new post-route ECO stage (``flow/eco.tcl``) was tried on this routed database. Its first
reading, on OpenRCX extraction at ss (maximum RC) and ff (minimum RC) with the flow SDC
(``build/acq_top/reports/5_1_eco_electrical_before.rpt``)::

    u_replay3.u_depuncture.u_stage_gate.u_cell/CLK   limit 1.00   slew 3.26
    clock_delay7293/X                                limit 1.00   slew 3.26
    u_replay3.u_depuncture.u_stage_gate.u_cell/GCLK  limit 1.00   slew 1.51
    clk_ring (port) and 11 antenna diodes on its net limit 1.00   slew 1.12
    clock_delay7293/X                                cap 0.21 pF against 0.09

All of them are on clock nets, which ``repair_design`` leaves alone. The delay cell in front of
u_replay3.u_depuncture's stage gate stood 427 um from the gate: the tree builder had moved the gate to
the mean place of its 12 registers, which fell on the replay SRAM, the clock stage put the delay
cell at the gate, and legalization then took the gate 213 um down and its tree's root buffer 213 um
up. The ``clk_ring`` port drove the wire to the ring tree's root itself. Both are mended in the clock
stage of run 030 (gates and their root buffers beside the register nearest their registers' mean
place; a ``clkbuf_16`` at the ring clock pin).

The trial also showed what the ECO stage needs on this OpenROAD (26Q2):

- extraction rewrites the wires of the database it reads, and the detailed router then stopped on
  non-orthogonal wires (DRT-1010); extraction now runs in a child session (``flow/extract.tcl``);
- without global routes in the session, the first resize crashed in the global router's callback
  (signal 11 in ``GlobalRouter::addDirtyNet``); with ``global_route -start_incremental`` alone,
  rebuffering stopped on nets that it had not routed (RSZ-0074); a full ``global_route`` first, then
  the incremental round, ran;
- buffer removal crashed the resizer (signal 11 in ``Resizer::stitchTrees``) and is left off;
- the detailed router stopped on a pin of an untouched net beside a resized cell (DRT-1231,
  ``u_replay1.u_writer.write_select_n_reg/SCE``); the stage removes that net's wire and routes again,
  which then finished with 0 router and 0 antenna violations.

Setup repair on the extracted parasitics took the worst path, from u_replay3.u_depuncture.swap_reg,
from -0.927 to -0.047 ns at ss (5 cells resized), with the flow SDC's ``scan_en`` paths into the ring
node excluded as in the routing stage. The trial's own reading after repair stopped on a scene-name
error in the same session (STA-0134); the stage now leaves that reading to the final stage. A route
of run 030 was lost to a routing script edited while it ran; the stage was started again.
