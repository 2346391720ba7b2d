Quarteira-ACQ release notes
===========================

Each release is named by its commit.

Antenna repair of the top (not released)
----------------------------------------

The tops of release 1.0 and of 1.1's build 049 break the antenna rule in the GDS, on 17 and 19
nets, because OpenROAD's checker took the kit's antenna diodes for gates
(``runs/050-antenna-diode-gate-area.rst``). The flow now reads a run-time cell LEF in which the
diode has no gate area. Build 050 rebuilt the bank, unchanged, and the 1.0 top, which now has
2,910 diodes and no net over the limit, at 45.027% of its L core against the 45% target. Its
views replace release 1.0's in ``views/acq_top/``. 1.1's ECO is being rebuilt on it (build 051,
``runs/051-eco1-diode-name-holders.rst``) and has not reached its final stage.

Release 1.1 (not released)
--------------------------

Release 1.1 adds ``LOSS_COUNT<c>`` at ring address 0x18 + c, each carrier's count of lock losses
(doc/interface.rst, Lock-loss counts), and raises ``ID`` to 0x41435102. It also repairs the loss
check, which now reads only a window whose drain holds the locked hypothesis and applies a twin swap
from the next window's drain on (doc/spec.rst, Scoring and lock). In release 1.0 a twin swap back
whose request meets the drain of a bad window can leave that window unchecked, so the lock falls one
window late. Built with ``HYP_SLOTS`` below 92, release 1.0's loss check would never lose a lock with
``LOSS_WINDOWS`` of 4 to 7, and with 2 or 3 would lose it late whenever a window of the other dwell
falls between the bad ones. It is a functional ECO on release
1.0's routed top, with a spare set in each of the top's eight logic regions (15 spares and a
tie cell each), and the banks keep their 1.0 databases and views. Its records are
``runs/044-eco1-loss-count.rst`` to ``runs/049-eco1-clock-sinks-on-leaves.rst``. The figures here
are run 049's build, from the flow of commit fb2745e.

``make final-acq_top_eco1`` builds it from 1.0's final top in seven scripted steps (synthesis of the
patched copy, register comparison and cones, patch, placement, routing, repair, fill) and the top's
own final stage; ``make release-1.1`` and ``make handoff-views`` write its views, which are committed
in ``views/acq_top_eco1/`` with checksums in ``views/release-1.1.sha256``. The ECO pays for its area
with 1.0's antenna diodes that the rule does not need, and with downsized cells that have setup
slack to spare. Its new registers hang on 1.0's nearest clock leaves. The final stage gives setup
+1.072 ns (func, ss) and hold +0.051 ns (ff); the floorplan check gives 44.995% of the 45%.

It is not released: the sign-off command gives SIGNOFF OPEN on run 049's build, with 32 checks
passing and one item listed in ``signoff/pending``, the ECO's own goals on cells added (909 against
802) and nets routed again (5,201 against 3,000). Flat timing with the 1.0 banks passes. Build 049
also carries release 1.0's antenna fault (see above).

Release 1.0
-----------

Release 1.0 is commit 96f4292, with ``acq_top``, the blind code-rate, puncture and phase acquisition
unit of a four-carrier satellite demodulator, as a hard block for sky130 (sky130_fd_sc_hd) at 80 MHz: the L-shaped top level
with four hardened channel banks (``acq_bank``), six SRAMs, MBIST over the register ring and scan. Its
layouts, netlists and parasitics are those of run 042 (record
``runs/042-top-boundary-trim.rst``), built from the flow of 7cc18d4. A clean checkout of 7cc18d4 built
them again in run 043 (record ``runs/043-release-clean-checkout.rst``): the same databases and
netlists byte for byte, and the same GDS and SPEF but for their date stamps. Commit 96f4292 adds
records and documents only. Run 044 rebuilt both levels from a later commit with
``make final-acq_bank final-acq_top``: both netlists again equal the checksums below.

Content
~~~~~~~

- RTL (``rtl/``), frozen; the last commit that changed it is c020993. The reference model
  (``model/``), the bench (``tb/``), and the specification, interface and hand-off pages (``doc/``).
- Constraints by mode: ``constraints/acq_top_{func,shift,bist}.sdc`` and
  ``constraints/acq_bank_{func,shift}.sdc``.
- The physical flow of both levels (``flow/``, ``make final-acq_bank final-acq_top``), the project's
  own checks (``scripts/``) and the sign-off configurations (``signoff/``).
- Hand-off views under ``views/`` (below), rebuilt from the checkout by ``make signoff``,
  ``make release`` and ``make handoff-views``. How to place, time, power, test and run BIST on the
  block is in doc/handoff.rst, and the bank's integration notes in doc/integration.rst.

Sign-off
~~~~~~~~

Run 042, on the build whose files are listed below:

.. list-table::
   :header-rows: 1

   * - level
     - sign-off
     - key figures
   * - ``acq_bank`` (run 039's bank)
     - SIGNOFF PASS, 30 checks, ``--release``
     - setup +2.735 ns at ss, hold +0.095 ns at ff, 12.29 mW at tt, IR 0.0086%, 238,685 um2
   * - ``acq_top``
     - SIGNOFF PASS, 32 checks (``--record`` in run 042; ``--release`` in run 043)
     - setup +1.072 ns at ss, hold +0.050 ns at ff, 161.04 mW at tt (SRAMs at 10 mW each), IR
       0.568%, 7,614,903 um2, 44.996% of the L core

The project's own checks pass on the same build: scan shift of all 20 chains on the final netlists,
the four-state reset simulation, the floorplan and scan check, the bank's port-register spread, and
flat timing across both levels (setup +0.873 ns, hold +0.050 ns, bank-boundary skew 109 to 178 ps at
ss against 250 ps). Run 043's clean checkout repeated all of it with the release bars on both levels
(``make signoff SIGNOFF_FLAGS=--release``), every main figure within the record's tolerance.

Views and checksums
~~~~~~~~~~~~~~~~~~~

Committed under ``views/``, each with the line of the generator that wrote it: the abstract LEF of
each level, Liberty at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 (one ``flow/views.tcl`` session a
corner), one stand-alone SDC a mode and corner (``scripts/handoff_sdc.tcl``, added after the
release for review finding E1; the release itself had copies of the mode SDCs that sourced the
sign-off tool's helper), the chain maps (``scripts/scan_map.tcl`` on the final databases) and the pin
tables (``scripts/pin_table.tcl``). The sign-off ``rebuilt`` check of each level compares the
committed LEF and Liberty with the ones just built.

Layouts, netlists and parasitics are not committed. ``make release-1.0`` writes them under
``build/release-1.0/`` (``make release-1.0``), and ``views/release-1.0.sha256`` holds their checksums (``make handoff-views``). The
GDS and SPEF files carry their date of writing, so a rebuild gives other checksums for them; compare a
rebuilt GDS with ``strmcmp`` and a SPEF without its ``*DATE`` line, as run 043 did. The netlists'
checksums hold:

.. list-table::
   :header-rows: 1

   * - file
     - sha256
   * - ``acq_bank/6_final.gds``
     - ``77410b6b85ddba446bc9432cb4cd5c1d96eb7967339cc1b26d65eb0f8bb34b9d``
   * - ``acq_bank/6_final.v``
     - ``5047c9ede19e635653639d6ce1168c2e4a612fd9f1f7327f1059f2961786ec4a``
   * - ``acq_bank/6_final_ff_n40C_1v95.spef``
     - ``a5a3fd9e69a6f4fdccd1843b387b773d391b23711aaa22fac0cb155065ec662d``
   * - ``acq_bank/6_final_ss_100C_1v60.spef``
     - ``308079ca091736a23e1a3525abf57b4eace7e003b52f24f832e14a1809e3f7b4``
   * - ``acq_bank/6_final_tt_025C_1v80.spef``
     - ``5a995092c71a1e8e149b79efb9814eb2f7f7c2eda6f5f641b98b29f21f574e79``
   * - ``acq_top/6_final.gds``
     - ``04ef18199049f969f723ed74c108c46c9a0a49309c8c57a2ee2400778694b10b``
   * - ``acq_top/6_final.v``
     - ``fd5cd4f1241cd20d5104ade915ae6c7f831f3da07e8f4b8a0cf5c6cfff0a37d0``
   * - ``acq_top/6_final_ff_n40C_1v95.spef``
     - ``08016a400284c9cd4ab2804eec100d424afd44fbd1641136a770ada802bded40``
   * - ``acq_top/6_final_ss_100C_1v60.spef``
     - ``9c1f0e2958a65938c4e6eb776cead855053b0b1528ad0adf7ec94196fcc68a76``
   * - ``acq_top/6_final_tt_025C_1v80.spef``
     - ``b870d564948812c49142796a8287b4e2460218dd5f1ec01b273be957a52bb1e5``

Known limits
~~~~~~~~~~~~

Each is in doc/handoff.rst, Known limits, with its figures.

- The SRAMs have typical (TT, 1.8 V, 25 C) views only, read at every corner with a 10% derate, so
  slack on SRAM paths, their power and the IR drop near them are estimates. Each SRAM counts 10 mW.
- Power was measured at tt only.
- The SDCs of the release sourced the sign-off tool's ``at_mean_arrival``. Since then ``views/`` holds
  stand-alone SDCs written from the same final databases (review finding E1), one a mode and corner,
  each checked in OpenSTA against the original constraints.
- The abstract's ``SIZE`` is the bounding box; its obstructions leave the notch free.
- The outline holds the final top at 44.996% of its L core against 45%, with almost no room to grow.
- Only scan shift is simulated: no capture patterns, no fault coverage, no simulation with cell
  delays, and no simulation of the bench on both levels' final netlists together.
- The faulted BIST run gives the four replay SRAMs one result and the two score SRAMs another, so a
  mix-up of results among the replay SRAMs, or between the score SRAMs, would go unseen.
- Review finding C4 is done in part: the top's tree is balanced at the clock stage, on global routes
  and in the post-route ECO, which also splits, re-hangs and repeats clock nets and trims the
  registers that face the banks.
- Mutant survivors: the top's 3 and 96 (shown equivalent or argued in doc/mutants.rst) and the bank's
  108, a listed miss.
