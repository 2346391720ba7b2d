First functional ECO of the released top: lock-loss counts (release 1.1)
=========================================================================

Field software asked for a count of each carrier's lock losses. The change is ``LOSS_COUNT<c>`` at
ring address 0x18 + c (doc/interface.rst, Lock-loss counts), built as an ECO on release 1.0's routed
top: the RTL, model and bench change is a patch (``eco/acq_top_eco1/``) that make applies to a copy
under ``build/acq_top_eco1/src``, and a scripted flow (``flow/acq_top_eco1/``) edits 1.0's
``build/acq_top/6_final.odb`` step by step, one database a step. The banks, ``rtl/``, ``tb/``,
``model/``, ``constraints/`` and the 1.0 flow are unchanged, and ``make final-acq_top`` still rebuilds
1.0's top (its netlist matched ``views/release-1.0.sha256`` in this run's build).

The steps
---------

.. list-table::
   :header-rows: 1

   * - step
     - database or file
     - what it does
   * - synthesis
     - ``1_synth.v``
     - the patched copy, by the top's own ``flow/synth.tcl``: 15,576 cells, 138,574 um2, 3,584
       registers (1.0: 15,304 cells, 136,757 um2, 3,548 registers)
   * - register comparison
     - ``2_cones.json``
     - ``changed.tcl`` proves in Yosys (``equiv_make``, ``equiv_simple -seq 2``) which registers of
       1.0's and the patched synthesis differ; ``cones.py`` takes the logic of each changed or new
       register's inputs from the patched netlist and stops at every net whose function 1.0's final
       netlist already has (a match on 4,096 even random words at the leaves, confirmed on words
       biased towards 0 and towards 1; sign-off's ``equiv`` proves the result)
   * - patch
     - ``3_patch.odb``
     - new registers as scan flops under their synthesized names, the carried gates as ``eco1_*``,
       each leaf on the nearest buffered copy of its 1.0 net, clock pins on the nearest ungated
       core-clock leaf, and the gates left without a load swept
   * - placement
     - ``4_place.odb``
     - spare sets, first places spread on a grid clear of the macros' channels, each clock gate with
       its registers, legalization with every 1.0 cell locked (fill and decap within 15 um of a first
       place give way, except in the channels), new flops stitched into the top's chains
   * - routing
     - ``5_route.odb``
     - area recovered by downsizing, then only the nets whose pins changed, moved or were resized
       routed again
   * - repair
     - ``5_1_repair.odb``
     - extraction, repair with the margins of the 1.0 ECO; a 1.0 cell that repair sized up keeps its
       place (fill gives way) or goes back to its size; new cells legalized; area recovered again
       down to the target; the changed nets routed again
   * - final
     - ``6_final.*``
     - the top's own ``flow/finish.tcl``: database, DEF, netlist, GDS, parasitics

The register comparison found 9 changed register inputs (``u_regfile.core_read_data_q[7:0]`` and
``u_regfile.core_status_q[0]``) and 36 new registers (32 count bits and 4 address selects). Its
report::

   Found 20866 $equiv cells in equiv:
     Of those cells 20857 are proven and 9 are unproven.

Carried logic: 350 gates (4 of them the counts' clock gates, ``sdlclkp_2`` with ``SCE`` on
``scan_en`` like every other gate of the top, taken to ``sdlclkp_4`` in placement) and the 36
registers, cut at 145 nets that 1.0 already has (``2_cones.rpt``: 27 candidate cuts that matched on
even words were rejected on biased ones). Without any cut the read path's cone took 615 gates,
because ABC maps the whole read multiplexer afresh. The patch swept 151 gates of the old read path
(1,600.3 um2) and added 386 cells (2,942.8 um2).

The first cones (builds a to j) matched nets on 256 even words alone and cut at 44 nets; 10 of those
cuts joined nets that differ, functions that are 1 for few inputs, such as the address decodes. The
layout of build j routed, and sign-off's ``equiv`` and ``rtl`` then found 40 registers changed and
its gate-level runs read a wrong ID. A scratch check of both cone sets against twelve rounds of
biased words (not in the repository) flagged those 10 cuts and passed the 145 of the new ones.

Spare cells
-----------

The gates in the fan-in of the top's control registers (register file, ring node, lock control and
arbiter), counted by family in 1.0's final netlist (``4_place_spare_kinds.rpt``): nand2 1,447, inv
842, o21ai 782, nor2 605, nand3 243, a21oi 214, buf 213, xor2 93, o22ai 87. Each of the eight logic
regions gets a set at the middle of its registers, shared out by those counts at the smallest drive,
with one scan flop (``sdfrtp_1``), and a tie cell whose low output holds every spare input; they are
marked do-not-touch and named ``spare_<region>_<family>_<n>``.

1% of the top's standard cells is 26 a region (208 spares, 1,571.5 um2, as builds a to j placed).
The goal on cells added (at most 560, set before the ECO ran for 250 carried cells, 192 spares and
ties, and repair) then could not hold the corrected patch of 386 cells, so the spares were cut to 15
a region: 1 sdfrtp, 5 nand2, 3 inv, 3 o21ai, 2 nor2, 1 nand3; 120 spares and 8 ties, 740.7 um2,
0.6% of the standard cells. The functional change came first, as the ECO's brief says.

Area
----

The top of run 042 stands at 44.996% of its L core (6,147,491 um2), 234.9 um2 under the 45% by the
ECO's own count of cells, diodes, taps and macros. In build q the patch and the spares add 2,093 um2
net, and the routing step keeps 1,200 um2 for what comes after it, so it recovered 3,059 um2. It
downsizes cells to a smaller drive of their family where every scene keeps 3 ns of setup slack at the
cell, the output slew stays under 0.6 ns and hold at its pins stays above 0.1 ns, on 1.0's extracted
parasitics. Repair then added more than the reserve (slew repair on the carried gates' routed nets,
68 cells of 1.0 sized up in place), and a second recovery by the same rules took the top back under
the target with 200 um2 left for antenna diodes. The final layout stands at 44.998%, 142 um2 under.

Trials
------

.. list-table::
   :header-rows: 1

   * - build
     - what happened
     - fix
   * - a
     - global routing of the whole top stopped with GRT-0116: routed wires leave some gcells round
       the new cells with no track, 1,259 overflow on 258 new nets
     - global routes with the overflow allowed, for detailed routing to settle
   * - b
     - recovery stopped at once: ``getPoints`` of the core polygon is a vector, not a list
     - the core area as the floorplan check reads it
   * - c
     - detailed routing stopped with DRT-0222 on ``hold7319/X``: a new scan flop took the member's
       own output, so the hold buffer on the old scan link lost its only load, and wires removed after
       the incremental global route had started had no guides
     - the first new flop reads what the old successor read; wires of changed nets go before the
       global route
   * - d
     - the largest savings were 138 ``buf_16`` long-wire buffers; their nets met full gcells all
       along (13,112 violations after detailed routing's first pass, 7,809 after the second), and the
       select and clock-gate clock pins had taken the leaf of a gated replay-writer clock
     - clock leaves through buffers only; candidates whose nets span at most 150 um, ranked by area
       per um of net
   * - e
     - 536 small cells recovered 3,211 um2, but the 250 new cells, legalized where their first places
       gathered, packed the fill round the register file (global overflow 1,490 within 300 um of it);
       8,223 violations after two passes and 7,177 after three
     - first places spread on a grid at a fifth of its area, and no recovery within 50 um of the patch
   * - f
     - 584 cells recovered 3,209 um2; detailed routing passes: 10,043, 5,835, 5,279, 4,337, 4,286,
       4,238 violations, each pass 4 to 8 minutes at 8 threads; stopped after the sixth
     - see Where it stands
   * - g
     - the same flow again, with detailed routing's markers asked after every pass
       (``-drc_report_iter_step 1``): 10,043 after the first pass, as in f; stopped. The markers go to
       ``5_route_drc.rpt-N.rpt``, which this build's notes missed (they said no marker file)
     - the congestion report below instead
   * - h
     - the grid of first places kept 40 um clear of the macros' edges, and the new flops' scan enables
       on the nearest buffered copy of ``scan_en``: the new nets' global-route overflow fell from 804
       (build g) to 3; recovery then found 3,047.9 of 3,209.3 um2 among 845 candidates, because the
       patch now sits in the denser logic above bank 3, and stopped
     - wider candidate pool
   * - i
     - 2.5 ns of setup slack in place of 3: 3,062.9 um2, still short; slack was not what bound it
     - back to 3 ns, nets up to 250 um
   * - j
     - 342 cells recovered 3,214.3 um2; detailed routing: 3,202, 1,356, 1,237, 81, 1, 1, 0 violations
       in seven passes, then two antenna rounds (21 and 1 violations) to none; 1,564 nets routed again,
       18 minutes for the step
     - the area and the function, below
   * - j (sign-off)
     - ``repair`` and ``final`` ran: setup +1.086 ns (func, ss), hold +0.050 ns (ff), but the top
       stood at 45.0071% (842 um2 added after recovery: 80 in antenna diodes, 762 in repair), and a
       sign-off run on a copy of that database failed ``equiv`` and ``rtl`` (40 registers: the
       eight read-data bits, status bit 0 and the 32 counts), ``gatesim`` (ID read 0x41435151, the
       counts' address read as unmapped), ``power`` and ``ir`` (their workload fails on the netlist),
       ``frozen`` (six 1.0 cells that repair sized up were moved), ``clocks`` (298 ps of clock slew
       at tt on the counts' flops, limit 150) and ``electrical`` (a net taken 820 um round a 100 um
       span, 1.8 ns of slew)
     - see below
   * - k
     - repair reserve 1,200 um2; stopped once j's sign-off showed the function wrong
     - ``cones.py``: 4,096-bit words and every cut confirmed on biased words
   * - l
     - the cones carry 350 gates with 145 cuts (27 candidate cuts rejected), the patch adds 386 cells
       and sweeps 151; spares cut to 15 a region for the ``cells_added`` goal; stopped for the clock
       slew and the detour
     - clock gates with their registers, channel fill kept
   * - m
     - placement blockages over the channels: every 1.0 cell under them failed the placement check
       (DPL-0004)
     - the channels keep their fill instead
   * - n
     - clock groups packed, no new cell in a channel, but the 386 cells on the grid at a fifth of its
       area: 711 overflow of the new nets' global routes, much of it over bank 3; detailed routing ran
       all 64 passes and ended with 29 shorts, all nets routed through bank 3's obstruction
       (``5_route_drc.rpt`` and the markers of each pass, ``5_route_drc.rpt-N.rpt``)
     - the patch's grid at a tenth (a global-route probe of that placement: 3 overflow)
   * - o
     - 329 cells recovered 3,059.2 um2; overflow 2; detailed routing 4,075, 1,272, 1,192, 20, 3, 3,
       0 violations, three antenna rounds, 1,800 nets routed again, 27 minutes; then repair and final
     - the result below

   * - o, repair
     - 1.0 cells held do-not-touch through repair: it stopped at once (RSZ-3006, no buffer may go
       before a do-not-touch load)
     - settle each resized 1.0 cell instead
   * - o, repair again
     - 68 resized 1.0 cells kept in place (fill gives way), 15 back to their size; final: setup
       +1.086 ns, hold +0.042 ns, but 45.0108% (repair added 1,864 um2 against the 1,200 kept), and
       a sign-off run on a copy failed ``electrical`` (65 pins over the slew limit behind the 15 cells
       put back), ``clocks`` (166.75 ps at tt on 8 count flops) and the ``nets_rerouted`` goal (3,065);
       ``equiv``, ``rtl``, ``gatesim``, ``frozen`` (with the 151 swept gates excepted), ``drc`` and
       ``lvs`` passed
     - area recovered again after repair
   * - p
     - repair with that recovery (783.4 um2 over, 788.3 recovered by 153 cells); stopped for the
       slew behind the cells put back
     - ``repair_design`` again with the cells put back held
   * - q
     - the final build of this record, below

Build q
-------

``make final-acq_top_eco1`` from ``4_place.odb`` of build o: routing as o (329 cells recovered
3,059.2 um2, 1,800 nets routed again, detailed routing 4,075 to 0 violations in seven passes, three
antenna rounds); repair: 226 cells resized and 21 buffers and 6 hold buffers added, 68 resized 1.0
cells kept in place and 15 put back (a second ``repair_design`` round buffered their loads), 171 more
cells downsized for 880.8 um2, 1,264 nets routed again, detailed routing to 0 violations, one
antenna round. The final stage's own timing: setup +1.039 ns (func, ss), +3.002 ns (shift),
+1.154 ns (bist); hold +0.045 ns (ff, every mode). ``make own-checks-eco1`` parts and the floorplan
check: utilization 44.998% of the L core (142 um2 under the 45%), scan shift through all 20 chains
(top chains 904, 906, 887 and 887 flops; the 8 spare flops, unused, are on no chain and the scan map
and floorplan checks say so), four-state reset, the saturation run.

``signoff run signoff/acq_top_eco1.toml --record`` on build q (tool's own lines)::

   OPEN  goals        7 of 8 items passed, 0 s
           fail nets_rerouted: 3718 (at most 3000)
   OPEN  clocks       21 of 24 items passed, 466 s
           fail slew/func/tt_025C_1v80: 156.7 ps (at most 150), u_regfile.loss_count_q[30]_reg/CLK; 8 of 3411 pins over
   FAIL  electrical   25 of 28 items passed, 400 s
           fail slew/func/ss_100C_1v60: 3 pins over; worst eco1_20008_/A2 1.102 ns (at most 1), _19757_/A1 1.102 ns (at most 1)
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL acq_top_eco1 (not signed off): 30 passed; failed: electrical; open: clocks, goals; not applicable: record

The 30 that passed include ``equiv`` and ``rtl`` (the carried logic against the patched synthesis and
RTL), ``gatesim`` (24 runs), ``frozen`` (ports, pins, outline, placement; the 151 swept gates excepted),
``drc``, ``lvs``, ``antenna``, ``routing``, ``slack`` (69 items), ``power``, ``ir``, ``mutants``,
``faults`` and ``rebuilt`` (the views committed in ``views/acq_top_eco1/`` equal the build's). The
``electrical`` row was added to ``signoff/pending`` after this run; ``--only electrical`` then reads
it as open. Flat timing with the 1.0 banks (``scripts/flat_timing.tcl`` on this run's folder):
setup +1.054 ns and hold +0.044 ns in func, bank-boundary skew at most 162.5 ps against 250.

Worst paths through the new cells (``make eco1-paths``, ``flow/acq_top_eco1/paths.tcl`` on the
final database with the final stage's parasitics): setup +2.699 ns at ss, func, from
``u_regfile.loss_count_q[16]_reg`` to ``u_regfile.loss_count_q[22]_reg`` through the saturating
increment (17 gates, 9.110 ns of data path after 6.164 ns of clock); hold +0.242 ns at ff, from
``u_regfile.select_loss_count_q[2]_reg`` into the next flop's scan input. The top's worst setup
(+1.039 ns) is on 1.0's own paths.

.. image:: images/eco1_region.png

*The changed region of build q's GDS, about 190 x 180 um above bank 3: the 386 new cells in red and
the register file's spare set in blue, over local interconnect and met1 (``make eco1-picture``).*

Before and after
----------------

Release 1.0 is run 042's top as this build's ``signoff/acq_top.toml`` run measured it; release 1.1
is build q's ``signoff/acq_top_eco1.toml`` run, but where a row names another source. Every mode met
setup and hold at every corner in both, so each total negative slack is 0.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0
     - 1.1 (build q)
   * - setup WNS, func / shift / bist at ss (ns)
     - +1.072 / +2.997 / +1.077
     - +1.025 / +3.010 / +1.029
   * - setup TNS at ss, every mode (ns)
     - 0
     - 0
   * - hold, func / shift / bist at ff (ns)
     - +0.051 / +0.050 / +0.050
     - +0.044 / +0.044 / +0.044
   * - cells added / removed / resized / moved (goals 560 / - / 1,200 / 0)
     - -
     - 554 / 151 / 504 / 0
   * - nets routed again (goal 3,000)
     - -
     - 3,718 (open)
   * - placed cells, registers
     - 21,003, 3,548
     - 21,569, 3,584
   * - utilization of the L core (floorplan check)
     - 44.996%
     - 44.998%
   * - area recovered
     - -
     - 3,940.0 um2 by downsizing 500 cells (329 in routing, 3,059.2 um2; 171 after repair, 880.8
       um2), all with at least 3 ns of setup slack left
   * - DRC, router, antenna violations
     - 0, 0, 0
     - 0, 0, 0
   * - IR drop
     - 0.568%
     - 0.568%
   * - power at tt
     - 161.04 mW
     - 160.98 mW
   * - clock slew, worst (limit 150 ps at tt)
     - 129.4 ps
     - 156.7 ps (open)


What is open in release 1.1
---------------------------

- ``clocks``: carrier 3's eight count flops see 156.7 ps of clock slew at tt. Their gate is an
  ``sdlclkp_4`` and the group starts at one point, but legalization spreads it where 1.0's cells
  leave sites. Next: place each group's flops in the nearest free rows as a block before
  legalization, or split each gate's load with a clock buffer.
- ``electrical``: three pins at 1.102 ns of slew behind ``wire8316``, a ``clkbuf_1`` that repair put
  after ``_19502_``, one of the 15 cells of 1.0 that it had to put back to their size because a
  neighbour stands where the larger drive would go. Next: a last repair round on the final
  extraction, sizing the buffers that repair added.
- ``goals``: 3,718 nets routed again against the goal of 3,000, which was set before the ECO ran for
  the patch's nets and each downsized cell's. The corrected patch (386 cells, 145 cut nets), the
  second recovery after repair and the neighbours that detailed routing moves took it over; the goal
  stays as set. Fewer, larger savings in recovery (the routing step's first rule took buffers on
  long nets, trial d) would route fewer nets.
- The routing step (``route.tcl``) keeps its recovery inline, and ``recover.tcl`` repeats it for
  the repair step: one should source the other once the routing step is run again. (Done in the
  flow after build q, below: both steps source ``recover.tcl``.)

After build q: where the rerouted nets came from, and the next flow (builds r to u)
---------------------------------------------------------------------------------

These builds came after build q's record and views were committed. None of them has yet run through
to GDS and sign-off, so every figure of release 1.1 above is still build q's.

**Where build q's rerouted nets came from.** A scratch comparison of the NETS sections of 1.0's and
build q's final DEFs (a script outside the repository; it counts a net whose routing text differs)
found 3,618 nets with new wiring and 151 nets removed, close to sign-off's 3,718: 434 new nets, 309
nets whose pins changed, 1,535 nets of resized cells and 1,340 nets whose pins and cells are as in
1.0 but whose wires the detailed router moved. The repair step alone changed 2,566 nets (1,155 of
resized cells, 1,317 moved by the router). Before that step, 436 pins were over the slew limit on the
routed extraction (up to 4.6 ns), nearly all on carried gates: synthesis had sized them for its own
wire model, and the patch is spread at a tenth of its area, so their nets are long. Build q's 1.0
cells that repair resized were mostly drivers of nets that the patch gave new loads.

**What the flow on main does now.**

.. list-table::
   :header-rows: 1

   * - build
     - what happened
     - fix
   * - r
     - each count flops' clock group legalized alone, before the other new cells, which were left
       unplaced: the placer placed those too and failed (DPL-0036); held at their first places, they
       kept the groups from the nearest sites (carrier 3's group over 53 x 117 um)
     - the groups packed by the step itself
   * - s
     - each group packed into the runs of fill and decap nearest its registers' middle (a flop needs
       11.5 um of free row; round the register file about half of every 32 um square is fill, but in
       pieces): carrier 3's group still over 66 x 52 um
     - the group's middle searched on a 15 um grid within 90 um, costed by the cells' half perimeter
   * - t (placement)
     - the four groups in 38.6 x 10.9, 37.7 x 24.5, 28.1 x 19.0 and 28.5 x 29.9 um (build q:
       carrier 3 over 40 x 68 um); the carried gates and new registers sized up on the slow corner's
       timer with wire parasitics from their places, to at most 0.5 ns of output slew: 155 cells,
       11 still over
     - (kept)
   * - t (routing)
     - ``flow/acq_top_eco1/landings.py`` lists the downsizes whose smaller drive still holds every
       via that reaches the cell's pins (the DEF's only landings on li1); recovery takes those first.
       683 cells recovered 4,245.3 um2 (the sizing above moved 1,185 um2 into this step), 324 of them
       keeping their wires; 1,879 nets routed again; detailed routing 5,811 to 0 violations in six
       passes, two antenna rounds, 19.5 minutes. But 466 of the 672 nets of the cells that kept
       their wires were routed again all the same: the downsizes were made between
       ``global_route -start_incremental`` and ``-end_incremental``. A scratch trial on 1.0's
       database, 60 such downsizes made before a plain global route and a detailed route, left every
       wire as it was (0 nets changed)
     - recovery and wire removal before one plain global route (tried in build u, below)
   * - t (repair)
     - 148 pins over the slew limit before repair (436 in q); repair resized 136 cells and added 12
       buffers, 14 more after 14 cells of 1.0 went back to their size, and 9 hold buffers; no second
       recovery was needed. The repair step changed 606 nets (2,566 in q), and the routed layout had
       3,025 nets with new wiring against 1.0 (the scratch count above). On the routed extraction
       29 pins on 7 nets were over the limit (up to 1.5 ns); the step's slew round, which only grew
       drivers in place, mended none (a neighbour stood in the way of each), and the run stopped at
       its end because its script had been edited while it ran
     - the slew round sizes new drivers with legalization, grows a 1.0 driver in place or buffers
       its loads with a buf_4, and judges each round on a new extraction
   * - u
     - the flow of the commit that adds this section (but for moving one procedure into
       ``eco_procs.tcl``), started from build t's placement: its recovery, now made before any global
       route, took 824 cells for 4,246.6 um2, 267 of them keeping their wires (build t: 683 and 324),
       which may route more nets again than build t did; the cause was not yet read. Its detailed
       routing then stopped at once: the plain global route's guides were congested (DRT-0352)
     - routing and repair go back to build t's incremental global route, recovery inside it; the
       wire-keeping downsizes are then routed again as in build t (open)
     - \-

The flow on main is build t's with the slew round above; its routing step ran in build t, its
repair step's slew round has not run. The placement step now also reads the functional SDC (its hash follows the top's SDCs), and the
routing step sources ``recover.tcl`` in place of its own copy of the recovery. A wire-keeping
downsize is recognised by ``remove_changed_wires``, whose signature comparison treats that master
change alone as no change.

Release 1.0 in this build
-------------------------

The same session rebuilt release 1.0 from this checkout (``make final-acq_bank final-acq_top``, 8
threads): both final netlists equal ``views/release-1.0.sha256``. The bank's sign-off gave SIGNOFF
PASS (30 checks), and the top's passed every check but ``rebuilt``, whose views the run had not yet
built; after ``make views-acq_top`` that check passed on its own (``--only rebuilt``). ``make
own-checks SCAN_STAGE=6_final`` passed: scan shift of all 20 chains (2,294 cycles), four-state reset,
flat timing, floorplan checks on the placed and final layouts, the stand-alone SDC checks of both
levels and their bad cases, and the bank's port-register spread.

The patched design on the sign-off command
------------------------------------------

``signoff run signoff/acq_top_eco1.toml --only lock,design,bench,coverage,mutants,faults``: SIGNOFF
PARTIAL with all six passing. Coverage 99.0% of lines and 98.8% of branches (99.0% and 98.6% by the
bench's own runs), mutants 29 of 30 and 19 of 20 (survivors 3 and 96, the same as release 1.0's, in
doc/mutants.rst), fault ``eco1_clear_wins`` caught by the bench. The saturation run (612,000 cycles,
258 losses a carrier) passes alone in ``scripts/long_bench.sh``, and fails a run with no test.

This OpenROAD also wrote a second congestion report into the working folder, named after the next
command (``global_route -start_incremental``); the routing step now moves it to
``5_route_congestion_start.rpt``.

Those checks ran on the patched copy before the layout existed; build q's whole run is above.
