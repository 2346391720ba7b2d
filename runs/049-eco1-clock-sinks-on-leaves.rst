ECO 1.1: new clock sinks on 1.0's leaves, slew rounds off the clock nets
=======================================================================

Run 048's build 048b failed the sign-off command's port-register skew at ss (0.515 ns against 0.5,
``lock1_locked_reg``) and the flat bank-boundary skew (up to 735.5 ps against 250). Its 16 new
``clkbuf_8`` leaves hung on ``clknet_4_11_0_clk_core_regs`` beside 15 ``clkbuf_16`` leaves, and
that net read 1.02 ns of slew at the repair step's first slew round, which buffered it like a data
net. Every leaf under ``clkbuf_4_11_0`` then ran a stage late. Build 049 is ``make
final-acq_top_eco1`` at 8 threads on the flow of this record's commit.

Fix
---

The placement step no longer adds clock buffers. After legalization it moves each new clock pin
(the arbiter's and register file's new registers and the four loss-count clock gates, 40 pins) to
the nearest ``clkbuf_leaf_*`` buffer of the same tree, nearest pairs first, with at most 8 new
sinks to a leaf. 1.0's leaves round the patch drive 6 to 13 sinks each. A probe on build 048b's
placement gave a farthest sink of 119, 109, 69 and 69 um at 4, 6, 8 and 40 new sinks a leaf, so 8
is the smallest cap at which no sink is farther than the unlimited choice gives. Build 049::

    Leaf clkbuf_leaf_113_clk_core_regs: 7 new sinks, the farthest 42.9 um from it
    Leaf clkbuf_leaf_96_clk_core_regs: 8 new sinks, the farthest 60.3 um from it
    Leaf clkbuf_leaf_118_clk_core_regs: 7 new sinks, the farthest 64.4 um from it
    Leaf clkbuf_leaf_129_clk_core_regs: 5 new sinks, the farthest 69.5 um from it

and five more leaves with 1 to 4 new sinks each, nine in all.

The repair step's slew rounds skip a net whose signal type is ``CLOCK`` and list it in the step's
report (``slew_clock_nets``). Build 049 listed none. The step also passes the signatures that it
has just taken to the diode pruning instead of computing them again, and the routing step's comment
names the antenna rounds' margin.

Build 049
---------

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - placement
     - 628 new cells, 128 spares, 342 sized up; 40 new clock pins on 9 of 1.0's leaves, the
       farthest 69.5 um from its leaf buffer
   * - routing
     - 1,828 diodes removed (4,574.4 um2); 443 cells downsized (430 keep their wires); 1,510 nets
       routed again; 0 violations; two antenna rounds; 1,986 s
   * - repair
     - one restart on ``DRT-1231`` (``net6323``, ``u_replay2.u_reader.active_reg/RESET_B``); 1,212
       diodes pruned from 291 nets (3,032.9 um2); 361 cells downsized; 1,902 nets routed again;
       slew 48, 3, 0 nets, none of them a clock net; four antenna rounds; 44.9952%; 4,069 s
   * - final
     - setup +1.072 ns (func, ss), +2.901 (shift), +1.186 (bist); hold +0.051 ns (ff); 20,747
       cells, 1,249 antenna cells

Empty sites between bank 0 and bank 1
-------------------------------------

The first sign-off run on build 049 passed ``clocks`` but failed LVS::

    fail opens: 1 opens: VDD is in 2 pieces, the smallest with FILLER_75_819/VPB (389.62, 216.24), FILLER_74_825/VPB (391.46, 213.52)

The repair step's database had no fill in the channel between bank 0 and bank 1 from x 358 to
392 um and y 11 to 242 um, a soft placement blockage of the floorplan, while the routing step's
database had it filled. Only taps stood there, and the wells between them broke into islands. Each
antenna round of the repair step removes every fill cell and fills again (the last one placed
282,838), yet that channel stayed empty. ``filler_placement`` in a new session on the repair step's
database filled it (603 cells with the decaps, 3,027 with fill cells alone). Why the repair step's
own session left it empty was not found; nothing else stood in those sites, and build 048b's
channel was filled.

The ECO now has a step ``5_2_fill`` (``flow/acq_top_eco1/fill_holes.tcl``) between the repair and
the final stage that fills every free site in a new session with ``fill_2`` and ``fill_1`` only,
since the wires are already routed and a decap's metal beside them can break met1 spacing. On
build 049 it placed 3,027 fill cells, all in that channel (x 357.9 to 392.4 um, y 10.9 to 242.1 um),
and the final stage's timing did not change.

Sign-off of build 049
---------------------

``make final-acq_top_eco1`` on the commit with the fill step reran only that step and the final
stage. ``make views-acq_top_eco1`` and ``make handoff-views HANDOFF_RELEASE=1.1`` wrote the views,
and ``signoff run signoff/acq_top_eco1.toml -j 8 --record`` gave (tool's own lines, shortened)::

    PASS  frozen       5 of 5 items passed, 149 s
    PASS  lvs          12 of 12 items passed, 855 s
    PASS  clocks       24 of 24 items passed, 929 s
    PASS  drc          3 of 3 items passed, 1582 s
    OPEN  goals        6 of 8 items passed, 0 s
            fail cells_added: 909 (at most 802)
            fail nets_rerouted: 5201 (at most 3000)
    figures: ... setup_slack_ns=1.0573 hold_slack_ns=0.04888 ...
    SIGNOFF OPEN acq_top_eco1 (not signed off): 32 passed; open: goals; not applicable: record

``runs/signoff.csv`` holds this run's figures. ``signoff/pending`` keeps only the goals row.

Flat timing with the 1.0 banks (``scripts/flat_timing.tcl`` on the sign-off run's netlists and
parasitics) passes in every mode, the worst bank-boundary skew at ss now -242.4 ps against 250::

    mode   corner           setup     hold   skew0   skew1   skew2   skew3
    func   ss_100C_1v60     1.086    0.309  -146.1  -110.8  -242.4  -237.2
    func   ff_n40C_1v95     4.296    0.049    41.7    27.5   -75.3   -85.8

The project's own checks on the final database pass: scan shift through all 20 chains, the
floorplan and scan check (44.995% of the 45% target), and on the patched RTL the four-state reset
simulation and the saturation run of the long bench.

.. image:: images/049-eco1_region.png

*The changed region of build 049's GDS, with the 628 new cells in red and the two spare sets that
lie in it in blue (``make eco1-picture``, taken before the fill step, which changed nothing in this
region).*

.. list-table::
   :header-rows: 1

   * - figure
     - build 048b
     - build 049
   * - port-register skew at ss (0.5 ns)
     - 0.515 ns
     - pass
   * - flat bank-boundary skew at ss (250 ps)
     - -735.5 ps
     - -242.4 ps
   * - cells added (goal 802)
     - 952
     - 909
   * - cells resized (goal 1,200)
     - 867
     - 822
   * - nets routed again (goal 3,000)
     - 5,347
     - 5,201
   * - utilization (45%)
     - 44.998%
     - 44.995%
   * - setup at ss, hold at ff (sign-off)
     - +1.073, +0.017 ns
     - +1.057, +0.049 ns

Not done in this run: the goals on cells added and nets routed again, missed now by five builds
along different routes, stay listed. The flat skew of bank 2 at ss (-242.4 ps) is within 8 ps of
its budget. Why the repair step's fill left the channel empty, and why its first detailed route
loses the access point of ``u_replay2.u_reader.active_reg/RESET_B``, was not found.

During this run a make call with ``THREADS=4`` rebuilt the bank and the first stages of the 1.0
top, since the thread count is part of every stage's inputs. They were built again at 8 threads:
the bank's netlist, database and views equal the earlier ones and its sign-off run passed again
(SIGNOFF PASS, 30 checks), and the top's ``4_cts.odb`` equals the earlier one byte for byte, so no
later stage changed.
