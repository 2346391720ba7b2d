Top floorplan study: three macro arrangements to global route
==============================================================

Up to run 038 every macro of the top stood in the south band: the banks, the replay block east of
them, and the score SRAMs 250 um above the banks. About 27% of the L core, most of the west leg's
north, held nothing (run 038 picture). That arrangement was compared with two that use the whole L,
each from synthesis to global route in a copy of the working tree that df44f44 then committed (the
flow on the sign-off modes' SDCs, before its layout growth of 1.45), with the steps of
``scripts/floorplan_study.sh`` at 4 threads, side by side. The bank views came from run 039's first
trial (placement density 0.52), and the outline from a layout growth of 1.43:

- ``south_band``: the run 038 arrangement.
- ``north_scores``: the score SRAMs 40 um above the notch's level in the west leg, over their bank
  pairs, so that the score engines, the arbiter and lock control get a channel of about 770 um above
  the banks. The replay block and all pins stay.
- ``split_replays``: carriers 0 and 1 replay in a column west of the notch, with their vit pins on the
  notch's west edge, and carriers 2 and 3 in a column under the notch's south edge. Score SRAMs as in
  ``south_band``.

Placement and the clock tree ran in full, and the routing stage stopped after its global route, its
repair on those routes and an incremental global route, where ``flow/global_figures.tcl`` wrote
``reports/5_0_global.rpt``. Slacks are the worst of each scene, in ns; the functional and BIST scenes
have the same worst paths here.

.. list-table::
   :header-rows: 1

   * - figure
     - south_band
     - north_scores
     - split_replays
   * - placed setup, func ss / shift ss
     - 1.240 / 8.673
     - 1.093 / 7.777
     - 1.356 / 8.407
   * - placed hold at ff, before the clock tree
     - -1.024
     - -1.026
     - -1.013
   * - clock tree stage setup func ss / hold ff (func, shift)
     - 1.163 / 0.082, 0.079
     - 1.062 / 0.034, 0.034
     - 1.479 / 0.088, 0.057
   * - cells and cell area after the clock stage
     - 17,684, 203,231 um2
     - 17,874, 206,486 um2
     - 17,737, 203,838 um2
   * - clock buffers, hold buffers at the clock stage
     - 782, 222
     - 831, 259
     - 797, 253
   * - first global route: overflow
     - 0
     - 0
     - 2,119 (951 with 80 um channels)
   * - global-route wire length
     - 1,949,615 um
     - 1,916,958 um
     - 2,081,840 um
   * - layer usage met1 / met2 / met3 / met4
     - 15.6 / 11.4 / 12.9 / 5.0%
     - 16.2 / 12.4 / 12.0 / 4.0%
     - not reached
   * - routing cells at 100% on the heat map, outside macros and the notch
     - 1,402 of 72,325
     - 757 of 72,325
     - not reached
   * - setup after repair on global routes, func ss / shift ss
     - 0.489 / 3.510
     - 0.955 / 3.113
     - not reached
   * - hold after that repair at ff, func and shift
     - 0.054
     - 0.098
     - not reached
   * - cells added by the routing stage's repair
     - 654
     - 600
     - not reached
   * - clock nets over twice their pin spread plus 150 um
     - 3 of 663
     - 4 of 703
     - not reached
   * - longest clock net, routed against pin spread
     - 2,477 against 1,306 um
     - 3,512 against 1,665 um
     - not reached

``split_replays`` does not route: its overflow sits in the 60 to 80 um channel between the two
replays west of the notch and in the gap between carrier 0's replay and score SRAM B below it. The
notch's west edge is 947 um tall, so two replays of 416.5 um leave no room for a read channel that
holds two carriers' capture registers, readers and depuncturing. Moving the score SRAMs down to 200
um above the banks and narrowing the channel made the overflow worse (951 to 2,119), because the
logic then crowds the column's single channel.

``north_scores`` measures best at global route: 0.47 ns more setup slack after repair, 1.7% less
wire, 54 fewer repair cells and about half the full routing cells. The score engines and the
arbiter spread into the channel above the banks instead of packing between the banks and the score
SRAMs. It costs 3,254 um2 more at the clock stage (49 more clock buffers and 37 more hold buffers,
since the score SRAMs' clock and read paths are longer) and its clock trunks are longer.
``north_scores`` was adopted; the top of run 041 is built with it.

Pictures of the three candidates after placement (``scripts/placement_picture.tcl`` on each copy's
``5_0_global.odb``, and on ``4_cts.odb`` for ``split_replays``, supply nets hidden):

.. image:: images/040-south_band.png
.. image:: images/040-north_scores.png
.. image:: images/040-split_replays.png

What was not measured: detailed routing, antenna diodes and extracted timing of any candidate; the
routing stage's antenna repair runs after the point where the study stops. The heat map that gives
the full routing cells counts blockages and supply straps as used, so its figures compare the
candidates but are no absolute usage. 72 clock nets behind the score engines' stage gates carry
brackets in their names, which ``report_wire_length`` does not match, and have no routed length in
the table. The placed hold miss of about 1 ns at ff is what placement leaves to the clock stage's
hold repair in every candidate.
