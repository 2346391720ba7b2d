Release 1.0: clean checkout, sign-off with the release bars, and make release
=============================================================================

A clean clone of 7cc18d4 in a folder of its own (``/var/cache/quarteira/clean043``, with ``build/``
inside it and empty at the start) ran, at the default 8 threads::

    make signoff SIGNOFF_FLAGS=--release JOBS=8 && make release

It took 4,649 s for ``make signoff`` (both levels from synthesis to GDS and views, the sign-off
command on each with ``--release``, then ``make own-checks SCAN_STAGE=6_final``) and 4 s more for
``make release``. CI ran on another clean clone at the same time (``.ci/run``, empty ``HOME``): it
passed in 805 s.

Sign-off
--------

::

    SIGNOFF PASS acq_bank: 29 passed; not applicable: lock, frozen, macros, levels, faults
    SIGNOFF PASS acq_top: 32 passed; not applicable: lock, frozen

``lock`` has nothing to compare in a clone outside the project's folder ("there is no
../shared/lock"); in the working checkout it passed in run 042 on both levels. ``record`` compared
every main figure with ``runs/signoff.csv`` as run 042 wrote it: 17 of 17 for the bank and 18 of 18 for
the top within its tolerance. The release bars ran the release-only fault (BIST comparing before the
capture register, caught by the floorplan check on a placed top) with the other four.

Figures (identical to run 042's)::

    acq_bank: synth_cells=9122 die_area_um2=2.3869e+05 cell_area_um2=1.0861e+05 power_mw=12.291 setup_slack_ns=2.7353 hold_slack_ns=0.094964
    acq_top:  synth_cells=15294 die_area_um2=7.6149e+06 cell_area_um2=2.3148e+05 power_mw=161.04 setup_slack_ns=1.0716 hold_slack_ns=0.049772

Own checks in the same run
--------------------------

Scan shift simulation (both levels on their final netlists, 20 chains in 2,294 shift cycles), the
four-state reset simulation, the floorplan check on the placed and the final databases (top 44.996%,
bank 49.426%, bank quarters 42.9% to 49.6%), the bank's port-register spread (14.3 ps at ss, 8.0 ps at
ff) and flat timing passed. Flat timing's table equals run 042's::

    mode   corner        setup   hold   skew0   skew1   skew2   skew3  sram_setup sram_hold
    func   ss_100C_1v60  1.100  0.248   109.2   162.0   178.1  -169.6   4.007     5.593
    func   ff_n40C_1v95  4.296  0.051    37.6    43.2    62.0   -58.4   4.940     6.213
    shift  ss_100C_1v60  0.873  0.248   109.2   162.0   178.1  -169.6  17.757    19.343

The same files
--------------

Compared with the working build of run 042:

- the databases are byte for byte the same: ``acq_top`` ``1_synth.v``, ``3_place.odb``,
  ``4_cts.odb``, ``5_route.odb``, ``5_1_eco.odb``, ``6_final.odb`` and ``6_final.v``; ``acq_bank``
  ``1_synth.v`` to ``6_final.odb``, ``6_final.v``, LEF and Liberty views (sha256). So the comment-only
  change to ``flow/acq_top/eco_edits.tcl`` after run 042's ECO changed nothing;
- every SPEF is the same but for its ``*DATE`` line (``diff`` with that line left out);
- both GDS files are the same layout (``strmcmp``, exit 0) but differ in their date stamps (516 bytes
  of the bank's), so their sha256 differ from ``views/release.sha256``, which lists run 042's files.
  ``sha256sum -c views/release.sha256`` in ``build/release`` passes for the two netlists and fails for
  the GDS and SPEF files for that reason.

The tag ``v1.0`` is set on the commit that adds this record; its flow, constraints, RTL and bench are
7cc18d4's (the commit changes records and documents only).
