ECO 1.1 on build 050's top: the diodes that hold the name gaps
==============================================================

Release 1.1's layout, build 049, edits run 042's top, whose antenna repair took the kit's diodes
for gates (run 050). Build 051 is ``make final-acq_top_eco1`` at 8 threads, on build 050's top,
with the run-time cell LEF in which the diode has no gate area. The ECO's source, synthesis,
register comparison and patch came out as in build 049: 15 register pins changed, 68 registers
added, 560 gates carried, 628 cells added and 223 swept, 221 gates and the two diodes
``ANTENNA_417`` and ``ANTENNA_655`` as ``build/acq_top_eco1/reports/3_patch_removed.txt`` lists
them. The ``[frozen]`` except list of ``signoff/acq_top_eco1.toml`` names the same 221 gates, so it
stands.

Three tries
-----------

.. list-table::
   :header-rows: 1

   * - build
     - flow
     - how it ended
   * - 051a
     - 320c9a3
     - routing step passed (4,114 s; 2,461 diodes removed from 401 nets, 6,158.4 um2; 2,852.7 um2
       recovered by 478 downsizes; 1,571 nets routed again; five antenna rounds ending at 0). The
       repair step (two restarts on ``DRT-1231``; 1,615 diodes pruned from 288 nets) stopped in its
       first antenna round with ``DPL-0036`` after 3,466 s.
   * - 051b
     - 6f6d4c2
     - routing step stopped in its first antenna round with ``DRT-0297`` (``inst ANTENNA_1502 not
       found in db``) after 1,486 s.
   * - 051c
     - 64a818d
     - see below

The ECO's wrapper of ``repair_antennas`` (``flow/acq_top_eco1/eco_procs.tcl``) holds each gap in
the ``ANTENNA_<n>`` names with an unconnected diode while the kit's command runs, because the
command names its diodes from the first free number and counts up without looking again. In build
051a the repair step's first antenna round found 148 nets over the limit, and the command's own
detailed placement could not place 229 instances. All 229 were holders: 216 names that were not in
``5_route.odb`` and 13 that the step's pruning had freed. The holders were unplaced, so the
command's legalization placed them too, and 4,066 of them did not all fit within its reach. That
it started them from their unset location at the die's corner is inferred, not read from the
placer. Build 049's repair step pruned fewer diodes (1,212 against 1,615), so it held fewer gaps;
its holder count was not kept, so why its legalization found room is not known.

Renaming the standing diodes while the command ran, and numbering its new diodes on from the
highest standing one (6f6d4c2), passed a probe that ended at the placement check. In build 051b
the detailed route that followed the first round stopped with ``DRT-0297``: the router keeps the
new instances by the names they were made with.

From 64a818d each holder stands at a hard macro's lower-left corner, FIRM, inside the macro's
outline, where no cell may go, so the legalization leaves it alone, and the holders are removed
after the command as before. A probe on build 050's final top with every diode taken off 300 nets
(33 nets over the limit, 2,384 holders) gave a legal placement after the command and the fill. Its
detailed route then stopped with ``DRT-0206`` (a connectivity error on ``net8200``). The probe had
destroyed those diodes without removing their wires, and whether ``net8200`` was one of the 300 nets
was not looked into, so the probe says nothing of the router; build 051c's routing step is that
test.

Build 051c
----------

``make final-acq_top_eco1`` at 8 threads on 64a818d reran the placement step and went on from there.
The routing step passed in 3,806 s with the same removal and recovery as build 051a (2,461 diodes
taken off 401 nets, 2,852.7 um2 recovered by 478 downsizes, 446 of them keeping their wires, 1,571
nets routed again), 0 router violations and 0 antenna violations. Its antenna rounds, each with
the 2,451 gaps held:

.. list-table::
   :header-rows: 1

   * - routing step, after
     - nets over the limit
     - diodes added
   * - first detailed route
     - 241
     - 1,411
   * - round 1
     - 24
     - 288
   * - round 2
     - 6
     - 104
   * - round 3
     - 1
     - 25
   * - round 4
     - 1
     - 11
   * - round 5
     - 0
     -

So 1,839 of the 2,461 diodes that the step removed came back once their nets were routed again:
the removal judges a net on its 1.0 wires, and a net that loses diodes is routed anew. Those nets
count among the nets routed again, against the goal of 3,000.

The repair step followed. After two restarts on ``DRT-1231`` (``fanout_net_160`` and ``net6323``, as
in build 051a) it pruned 1,603 diodes from 289 nets and recovered 3,817.4 um2 by 498 downsizes. Its
first antenna round found 146 nets over the limit and ran with 4,054 gaps held, where build 051a
stopped; the command's placement passed and the detailed route after it was running without error
when this record was written. So build 051c has no final stage, sign-off run or views yet, and
release 1.1's committed figures and views stay build 049's.
