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
       netlist already has (compared by simulating both on 256 random words at the leaves)
   * - patch
     - ``3_patch.odb``
     - new registers as scan flops under their synthesized names, the carried gates as ``eco1_*``,
       each leaf on the nearest buffered copy of its 1.0 net, clock pins on the nearest ungated
       core-clock leaf, and the gates left without a load swept
   * - placement
     - ``4_place.odb``
     - spare sets, first places spread, legalization with every 1.0 cell locked (fill and decap
       within 15 um of a first place give way), new flops stitched into the top's chains
   * - routing
     - ``5_route.odb``
     - area recovered by downsizing, then only the nets whose pins changed, moved or were resized
       routed again
   * - repair
     - ``5_1_repair.odb``
     - extraction, repair with the margins of the 1.0 ECO, only new and resized cells legalized,
       their nets routed again
   * - final
     - ``6_final.*``
     - the top's own ``flow/finish.tcl``: database, DEF, netlist, GDS, parasitics

The register comparison found 9 changed register inputs (``u_regfile.core_read_data_q[7:0]`` and
``u_regfile.core_status_q[0]``) and 36 new registers (32 count bits and 4 address selects). Its
report::

   Found 20866 $equiv cells in equiv:
     Of those cells 20857 are proven and 9 are unproven.

Carried logic: 214 gates (4 of them the counts' clock gates, ``sdlclkp_2`` with ``SCE`` on
``scan_en`` like every other gate of the top) and the 36 registers, cut at 44 nets that 1.0 already
has. Without the cut the read path's cone took 615 gates, because ABC maps the whole read multiplexer
afresh. The patch swept 64 gates of the old read path (658.1 um2) and added 250 cells (2,130.8 um2).

Spare cells
-----------

The gates in the fan-in of the top's control registers (register file, ring node, lock control and
arbiter), counted by family in 1.0's final netlist (``4_place_spare_kinds.rpt``): nand2 1,447, inv
842, o21ai 782, nor2 605, nand3 243, a21oi 214, buf 213, xor2 93, o22ai 87. Each of the eight logic
regions gets a set of 26 at the middle of its registers, shared out by those counts at the smallest
drive, with three scan flops (``sdfrtp_1``): 3 sdfrtp, 8 nand2, 5 inv, 4 o21ai, 3 nor2, 1 nand3,
1 a21oi, 1 xor2, and a tie cell whose low output holds every spare input. 208 spares and 8 ties,
1,571.5 um2, marked do-not-touch and named ``spare_<region>_<family>_<n>``. 26 a region is 1% of the
top's standard cells.

Area
----

The top of run 042 stands at 44.996% of its L core (6,147,491 um2), 246 um2 under the 45%. The patch
and the spares add 3,044 um2 net, and 400 um2 are kept for repair, so 3,209 um2 had to be recovered.
The routing step downsizes cells to a smaller drive of their family where every scene keeps 3 ns of
setup slack at the cell, the output slew stays under 0.6 ns and hold at its pins stays above 0.1 ns,
on 1.0's extracted parasitics.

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
       (``-drc_report_iter_step 1``): 10,043 after the first pass, as in f, and no marker file
       written; stopped
     - the congestion report below instead

Where it stands
---------------

Release 1.1 is not signed off. The ECO's steps run through recovery, and detailed routing of the
changed nets does not converge, so there is no ``5_route.odb`` and nothing after it: no repair, final
database, GDS, views, sign-off of ``acq_top_eco1`` or own checks on it. ``signoff/pending`` lists each
sign-off check that waits for them, and ``eco1-own-checks`` the project's own.

The overflow of the new nets' global routes (``5_route_congestion_new.rpt`` of build g: 1,174 in
732 gcells) lies almost all within the register file's area, x = 1,200 to 1,600 um and y = 400 to
800 um (1,169 of it), and the nets that overflow most are the carried read path's (``eco1_net_*``, up to 86
each) and the new count bits. The 1.0 top uses every track there, and the routed wires that stay in
place leave the new nets no room; detailed routing then has to push existing wires aside pass after
pass. Spreading the patch over five times its area (build f) took the first pass from 11,831 to
10,043 violations and did not change that.

What comes next, in this order: remove the wires of every net that crosses the overflowing gcells,
so that global routing sees the whole demand there and routes those nets with the new ones (a local
re-route, which raises ``nets_rerouted`` within its goal of 3,000); if that does not converge, place
the carried read path where 1.0's global routes leave tracks, south of the register file, at the cost
of longer nets. The stitched flops' scan enables go on the ``scan_en`` port's own net (38 pins over
990 um), which is routed again whole; the nearest buffered copy would serve as it does for the
clock gates.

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

Not run: gate-level simulation, equivalence, the ``rtl`` check and everything after them, for want of
a final netlist.
