ECO 1.1: unneeded diodes paid for the patch, clock leaves for the new registers
===============================================================================

Run 047 took the patch with both changes of release 1.1 to GDS but left the sign-off command's
``clocks`` and ``electrical`` checks open, the top 0.0002 points over its 45%, and the ECO's goals
far off (measured at the start of this run on 047's build: 953 cells added against 802, 1,224
resized against 1,200, 5,490 nets routed again against 3,000; ``frozen`` also failed on two
``except`` names). This run finds the cause of each, pays for most of the patch with antenna diodes
that the rule does not need, and gives the new registers clock leaves of their own. Builds 048a
and 048b are ``make final-acq_top_eco1`` at 8 threads.

Frozen check
------------

``frozen`` failed with ``2 frozen.except names that match no change: ANTENNA_417, ANTENNA_655``.
The patch does sweep those two diodes, but the check counts no diode as a change, so the names
were taken out of ``except`` (b863345). It passes since.

Clock slew on the new registers
-------------------------------

In run 047, 14 of the new arbiter registers hung on ``clk_core_delay8101``, the output of
``clock_delay8114``, a ``clkbuf_1`` that 1.0's clock balancing put in front of a few sinks. The
patch step takes the leaf of the nearest ungated register, and that register sat behind the delay
cell. Since b863345 a leaf behind a ``clock_delay*`` cell is never taken, and a leaf takes at most
16 new sinks: build 048a put the 40 new clock pins on ``clknet_leaf_129`` (16), ``clknet_leaf_128``
(16) and ``clknet_leaf_127`` (8), all ``clkbuf_16`` leaves.

That was not enough. The grid spreads the new registers over the patch's region, and the three
leaves' loads then spanned up to 180 um from a buffer at one corner (``clknet_leaf_129``: buffer at
x 1,340 um, loads x 1,314 to 1,461 um, y 742 to 913 um). The sign-off command on build 048a::

    fail slew/func/tt_025C_1v80: 200.75 ps (at most 150), u_arbiter.drain_held[3]_reg/CLK; 48 of 3443 pins over

Since the commit of this record, the placement step groups the new sinks of each leaf by 60 um
squares after legalization and gives each group a ``clkbuf_8`` of its own at its middle, driven from
the leaf buffer's own input net, so that the new buffer stands beside the leaf in the tree. Build
048b made 16 such leaves (``eco1_clock_leaf_0`` to ``_15``, 1 to 5 sinks each).

Slew on the patch's long nets
-----------------------------

Run 047's two pins over the slew limit (1.293 ns) were ``eco1_20353_``, an ``o22ai_4`` at its
family's largest drive, and the ``buf_4`` that the first slew round had put at its loads' middle,
220 um away, followed by a second ``buf_4`` beside the first in the next round. The repair step now
puts such a buffer halfway between the driver and its loads' middle, and has three slew rounds
(b863345). In build 048a the routed repair found 55 nets over the limit, then 1, then none, and the
sign-off command's ``electrical`` check passed.

Antenna diodes that the rule does not need
------------------------------------------

The ECO must pay for its area inside the frozen outline: release 1.0 stands at 44.9962% of the L
core, 234.9 um2 under 45%, and the patch, the spares and the repair add about 7,000 um2. Run 047
paid with 1,219 downsized cells, whose nets were routed again.

Release 1.0's final database holds 2,193 antenna diodes (5,487.8 um2) on only 498 nets, up to 11 on
one net. A probe took every diode off and ran ``check_antennas -net`` on each of those nets with
``-verbose``: 407 nets still had every partial and cumulative ratio at 70% of its limit or less,
the margin that the flow's antenna rounds repair to (``-ratio_margin 30``), and held 1,837 of the
diodes. Only 69 nets failed without their diodes. ``net7992`` (``u_bank0/scan_in[3]``), for
example, carries 11 diodes and reads, without them::

    Pin:   u_bank0/scan_in[3] (acq_bank)
      Layer: met2
        Partial area ratio:   20.06
        Required ratio:  400.00 (Side area)

The routing step now removes, before it takes its area budget, the diodes of every net that the
patch left unchanged and that passes at that margin without them (``flow/acq_top_eco1/diodes.tcl``),
and those nets are routed again with the rest. The check refuses a report that does not name the
net or a ratio line without its limit; both were seen to stop it on made-up inputs. The sign-off
command's ``frozen`` check does not count a removed diode.

Build 048a's routing step removed 1,828 diodes from 402 nets (4,574.4 um2). Its area then stood
1,304.1 um2 over the target instead of 5,878.5, and 432 downsizes (409 of them keeping their wires)
recovered the rest with the routing step's reserve; the step routed 1,538 nets again (3,112 in run
047) to 0 violations. But its antenna rounds put 1,294 new diodes on 314 nets, 1,043 of them on 205
of the nets just cleared, again 11 on ``net7992``. On the routed result that net passes with no
diode at 5% of its limit, and ``repair_antennas`` at a margin of 30 in a scratch session finds no
violation on it. The diodes answer the first route of a net, which the round's own routing then
replaces.

So the repair step begins by judging every net's diodes again on the routed wires, at the same
margin. In build 048a it pruned 1,225 diodes from 284 nets (3,065.4 um2), and its area recovery
needed only 568 um2 (83 cells). Its antenna rounds then put back 747 diodes (131 nets), which its
reserve of 300 um2 had not allowed for: the top ended at 45.0306%. Since the commit of this record
the repair step's reserve also holds 70% of the pruned area.

A trial of pruning at the end of the routing step, with one more detailed route and antenna round
there (a scratch session on 048a's ``5_route.odb``), stopped on ``DRT-1231`` at
``u_mbist.wait_count_q[0]_reg/RESET_B`` and was not adopted.

Pins without access point
-------------------------

Build 048a's repair step stopped twice on ``DRT-1231``, first at
``u_mbist.wait_count_q[0]_reg/RESET_B`` (``fanout_net_160``, as in run 047), then, after a restart
that routed that net anew, at ``u_replay2.u_reader.active_reg/RESET_B`` (``net6323``). The third run
routed to 0 violations. Each restart costs the step's first 8 minutes. Why these reset pins lose
their access points was not read.

Build 048a
----------

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - routing
     - 1,828 diodes removed (4,574.4 um2); 2,513.7 um2 recovered by 432 cells (409 keep their
       wires); 1,538 nets routed again; 0 violations; two antenna rounds (1,294 diodes); 1,615 s
   * - repair
     - two restarts; 1,225 diodes pruned; 98 cells of 1.0 sized up in place, 38 put back; 568.0 um2
       recovered by 83 cells; 982 nets routed again; three antenna rounds; slew 55, 1, 0 nets;
       45.0306%; 2,445 s
   * - final
     - setup +1.052 ns (func, ss), hold +0.044 ns (ff); 20,714 cells, 1,213 antenna cells

``signoff run`` with ``--only frozen,goals,clocks,electrical,slack,antenna,placement,routing``
on 048a: ``antenna``, ``frozen``, ``placement``, ``slack`` and ``routing`` pass; ``electrical``
passes but for its stale ``pending`` row; ``clocks`` fails as above; ``goals``: ``cells_resized``
passes (at most 1,200), ``cells_added`` 912 (802) and ``nets_rerouted`` 4,172 (3,000) fail.

The whole sign-off command on a copy of build 048a's final files (6 jobs; ``rebuilt`` could not run,
since the ECO's views were not written for it) passed 27 checks, ``equiv``, ``rtl``, ``bench``,
``gatesim``, ``mutants``, ``faults``, ``power`` and ``ir`` among them, and failed ``drc``, ``lvs``
and ``record`` besides the items above::

    FAIL  drc          3 of 4 items passed, 2038 s
            fail rule/nwell.2a: 24 of 'nwell.2a : min. nwell spacing (merged if less) : 1.27um' at (1458.66, 818.11) in acq_top, ...
    FAIL  lvs          11 of 12 items passed, 1442 s
            fail opens: 1 opens: VDD is in 11 pieces, the smallest with _18424_/VPB (1461.65, 806.48)

All 24 markers lie in x 1,457 to 1,484 um, y 795 to 820 um, where rows had empty sites between
cells (row y 805.12 um: 0.46 um between ``FILLER_292_3141`` and a tap, 1.38 um on either side of
``_18424_``). The repair step's slew rounds legalize their mends with the fill round them removed,
and only an antenna round put fill back; the last round's mends had none. The wells broke there,
and with them the well's tie. The slew rounds now fill the free sites after each legalization.
``record`` failed on the wire length (1.699e6 against run 044's 1.596e6 um) and excepted endpoints,
which the sign-off run of the final build records again.

Build 048b
----------

Build 048b is the flow of this record's commit: clock leaves for the new registers, the repair
step's reserve for returning diodes, and fill after each slew round's legalization.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - placement
     - 628 new cells, 128 spares, 342 sized up; 16 new clock leaves (``clkbuf_8``, 1 to 5 sinks)
   * - routing
     - 1,828 diodes removed (4,574.4 um2); 2,726.4 um2 recovered by 457 cells (428 keep their
       wires); 1,572 nets routed again; 0 violations; two antenna rounds; 1,522 s
   * - repair
     - the same two restarts (``fanout_net_160``, then ``net6323``); 1,145 diodes pruned from 273
       nets (2,865.2 um2); reserve 2,306 um2; 2,931.6 um2 recovered by 386 cells (35 keep their
       wires); 2,031 nets routed again; antenna rounds put back 779 diodes; slew 56, 1, 0 nets;
       44.9979%; 2,892 s
   * - final
     - setup +1.084 ns (func, ss), +2.832 (shift), +1.203 (bist); hold +0.018 ns (ff); 20,793
       cells, 1,252 antenna cells

.. image:: images/048-eco1_region.png

*The changed region of build 048b's GDS, with the 628 new cells in red on the same grid as in run
047 and the two spare sets that lie in it in blue (``make eco1-picture``). The new clock leaves
and the removed diodes are not marked.*

The project's own checks on build 048b: scan shift through all 20 chains in 2,366 cycles, the
four-state reset simulation, and the floorplan and scan check (utilization 44.998% of the 45%
target, chains 923, 919, 887 and 887 flops) pass.

The clock slew on the new registers passes. A new item fails in ``clocks``::

    fail port_skew/func/ss_100C_1v60/clk_core: 0.51475 ns (at most 0.5), lock1_locked_reg/CLK at 5.768, mean 5.253; 6 of 123 port registers over

The 16 new leaves hang on ``clknet_4_11_0_clk_core_regs``, the input net of the leaves they stand
beside, which had 15 ``clkbuf_16`` leaves before. With their wires that net read 1.02 ns of slew
at the repair step's first slew round, and the round, which does not tell a clock net from a data
net, buffered its 27 loads with a ``buf_4`` (``slew_buffer_0_538459``, a ``buf_12`` after the next
round). Every leaf under ``clkbuf_4_11_0`` then runs a stage later, ``lock1_locked_reg`` among
them (leaf ``clknet_leaf_134``). Not mended in this run: fewer, larger new leaves would load that
net less, and the slew rounds should leave clock nets to the clock flow.

Sign-off of build 048b
----------------------

``make views-acq_top_eco1`` and ``make handoff-views HANDOFF_RELEASE=1.1`` wrote the ECO's views
from build 048b (the bank's views came out unchanged), and ``signoff run signoff/acq_top_eco1.toml
-j 8 --record`` ran every check on it (tool's own lines, shortened)::

    PASS  drc          3 of 3 items passed, 1838 s
    PASS  lvs          12 of 12 items passed, 992 s
    PASS  equiv        6 of 6 items passed, 395 s
    PASS  frozen       5 of 5 items passed, 181 s
    PASS  electrical   28 of 28 items passed, 548 s
    PASS  slack        69 of 69 items passed, 549 s
    OPEN  clocks       22 of 24 items passed
          fail port_skew/func/ss_100C_1v60/clk_core: 0.51475 ns (at most 0.5), lock1_locked_reg/CLK at 5.768, mean 5.253; 6 of 123 port registers over
    OPEN  goals        6 of 8 items passed
          fail cells_added: 952 (at most 802)
          fail nets_rerouted: 5347 (at most 3000)
    figures: ... setup_slack_ns=1.0728 hold_slack_ns=0.017298 ...
    SIGNOFF OPEN acq_top_eco1 (not signed off): 31 passed; open: clocks, goals; not applicable: record

``runs/signoff.csv`` holds this run's figures. ``signoff/pending`` lists the two open items with
these figures; the rows for clock slew and for the slew limit that run 047 left are gone, since
both pass.

.. list-table::
   :header-rows: 1

   * - figure
     - run 047
     - build 048a
     - build 048b
   * - cells added (goal 802)
     - 953
     - 912
     - 952
   * - cells resized (goal 1,200)
     - 1,224
     - 539
     - 867
   * - nets routed again (goal 3,000)
     - 5,490
     - 4,172
     - 5,347
   * - utilization (45%)
     - 45.0002%
     - 45.0306%
     - 44.998%
   * - clock slew at tt (150 ps)
     - 338 ps
     - 201 ps
     - pass
   * - hold at ff (sign-off)
     - +0.043 ns
     - +0.044 ns
     - +0.017 ns

Flat timing with the 1.0 banks (``scripts/flat_timing.tcl`` on the sign-off run's netlists and
parasitics) meets setup (+0.451 ns, shift, ss) and hold (+0.017 ns, ff) but fails the bank-boundary
skew at ss in every mode, the top's registers late for the same reason as the port registers::

    mode   corner           setup     hold   skew0   skew1   skew2   skew3
    func   ss_100C_1v60     1.101    0.228  -620.7  -585.4  -721.4  -735.5
    func   ff_n40C_1v95     4.302    0.017  -189.7  -175.0  -226.5  -246.4

The saturation run of the long bench passed on the patched RTL.

The goals on cells added and nets routed again were set before the ECO ran, and run 044's build q,
run 047 and both builds here missed them by different routes: spreading the patch wider, paying for
it with downsizes or with diodes. They stay listed with their figures and causes.

Not done in this run: the port-skew fix above, a smaller repair after routing (its long-wire,
hold and slew buffers are most of the cells added over the goal), and the cause of the reset pins'
lost access points.
