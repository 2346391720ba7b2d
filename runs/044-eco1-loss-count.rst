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
     - 584 cells recovered 3,209 um2; detailed routing passes: 10,043, 5,835, 5,279, 4,337 violations
     - see below
