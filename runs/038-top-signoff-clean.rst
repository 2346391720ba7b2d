Both levels from a clean checkout: make signoff and make release
================================================================

A clean clone of 3d6b0fb in a folder of its own ran ``make signoff JOBS=8`` (both levels from
synthesis to GDS, the sign-off command on each, then the project's own checks). The bank passed
(SIGNOFF PASS, same figures as run 025); the top passed every check but clocks (the clock pin slew of
run 033, then pending) and record (no row for the top in ``runs/signoff.csv`` yet), so make stopped
before the own checks. ``make release`` at that commit built both levels' views.

The clone then moved to 42bc606 (the ECO's clock split and second round): ``make final-acq_top`` ran
the ECO and final stage only, since no earlier stage's inputs had changed. The ECO added 136 cells
and resized 3, with 0 router and 0 antenna violations; 19,938 cells, 228,206.4 um2. ``signoff run
signoff/acq_top.toml --record`` on that build::

    SIGNOFF PASS acq_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
    figures: setup_slack_ns=1.1306 hold_slack_ns=0.02424 power_mw=159.44 wire_length_um=1.5441e+06

The row was committed (be17e4a), and ``make signoff JOBS=8`` and ``make release`` ran again in the
clone at be17e4a, with every stage up to date::

    SIGNOFF PASS acq_bank: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, goals, faults
    SIGNOFF PASS acq_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
    SCAN SIM PASS: acq_bank (4 chains, 1,560 shift cycles), acq_top (20 chains, 2,294 shift cycles)
    FOURSTATE PASS: no unknown control output after reset
    floorplan check: every item passes on both placed levels
    bank port-register spread: 13.8 ps at ss, 6.5 ps at ff (PASS)

Flat timing (``build/flat_timing/summary.txt``)::

    mode   corner        setup   hold   skew0   skew1   skew2   skew3  sram_setup sram_hold
    func   ss_100C_1v60  1.159   0.397  212.5   198.3    92.5  -111.5   4.681     5.908
    func   ff_n40C_1v95  4.296   0.049   90.6    85.8    47.0    57.0   5.181     6.293
    shift  ff_n40C_1v95  8.577   0.024   90.6    85.8    47.0    57.0  18.931    20.043

``build/release/`` holds for each level the GDS, netlist, SPEF at three corners, abstract LEF,
Liberty at ss, tt and ff, its mode SDCs and its chain map. The regenerated chain maps equal the
committed ones.

Utilization of the top's L core: (228,206 + 59,984 + 2,474,320) / 6,138,183 = 45.01%, over the 45%
target by 0.01 point; run 033 had 44.99% before the clock split's buffers. Not mended in this run.
