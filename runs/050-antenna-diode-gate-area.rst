Antenna diodes counted as gates
===============================

A measurement of the top's GDS, with the metal and transistors inside the macros, found nets of
both tops above the technology LEF's antenna limit, 17 in 1.0's ``acq_top`` and 19 in 1.1's
``acq_top_eco1``, while the flow's ``check_antennas`` and the sign-off command's ``antenna`` check
passed. The worst of 1.0 was ``u_bank0/scan_in[1]`` (net ``net6952``) at 9,850 on met3 against
4,513.

Cause
-----

The kit's LEF gives the DIODE pin of ``sky130_fd_sc_hd__diode_2`` an ``ANTENNAGATEAREA`` of
0.4347 um2, the same as its ``ANTENNADIFFAREA``. OpenROAD's antenna checker takes every input pin
with a gate area for a gate, so each diode that repair adds to a net also adds 0.4347 um2 to the
gate area that divides the net's metal. A diode does raise the limit, through its diffusion, but
the checker also lowered the ratio, and repair stopped long before the metal was protected.

1.0's top was rebuilt from the flow of d6d4a1a at 8 threads (build 050a, routing stage 52 min,
stopped in its post-route ECO stage once the cause was known), and a probe read ``net6952`` in
``5_route.odb``. It runs from ``wire6965`` (``buf_16``) at x = 1,154 um to the bank
pin at x = 303 um, on met3 for about 770 um before a met4 jumper near the driver, with eleven
diodes beside the bank pin. ``check_antennas -net net6952 -verbose`` gave for the bank pin::

    Layer: met3
      Partial area ratio:  250.88
      Required ratio: 4512.68 (Side area)

The same routing read from the DEF, with the diode's gate area taken out of the cell LEF::

    Layer: met3
      Partial area ratio: 9771.87
      Required ratio: 4512.68 (Side area) (VIOLATED)

The gate area was 0.126 + 11 x 0.4347 = 4.908 um2 in the first reading and 0.126 in the second,
which accounts for the factor of 39. With the corrected model the whole routed top of that build
had 25 nets over the limit, among them 11 of the 17 that the measurement named. The others were
added or changed by the post-route ECO stage, which that check did not read.

The bank's own GDS had no piece of metal over its limit (the highest, 232 on met1 against 400),
and the bank's pins carry almost no metal of their own above met2. The SRAMs' input pins measure
0.6 um2 of gate (0.222 on ``clk0`` and ``clk1``) with up to 114 um2 of met3 side area inside the
macro, so the 0.06 um2 that their run-time LEF states keeps the top's check on the safe side.

Fix
---

``flow/platform/cell_lef.tcl`` writes ``build/platform/sky130_fd_sc_hd.lef``, the kit's LEF
without the gate area of its antenna cell, and ``flow/load.tcl`` reads it in place of the kit's.
The database carries the corrected model from the floorplan on, so the flow's repair and the
sign-off command's ``antenna`` check, which reads the final database, both see the true ratio.
The antenna rounds after detailed routing may now run five times instead of three, since a round
adds at most ten diodes to a gate. Every level was rebuilt.

Build 050
---------

``make final-acq_top`` at 8 threads on the flow of 5e269b9, from an empty build folder. The bank's
netlist, abstract and timing views came out equal to release 1.0's, since the bank's antenna repair
needed no more than it had. At the top, the repair on the global routes inserted the same 283
jumpers as before (diodes do not exist yet at that point), and the rounds after detailed routing
then saw the true ratios:

.. list-table::
   :header-rows: 1

   * - routing stage, after
     - nets over the limit
     - diodes added
   * - first detailed route
     - 304
     - 2,085
   * - round 1
     - 41
     - 433
   * - round 2
     - 13
     - 172
   * - round 3
     - 3
     - 68
   * - round 4
     - 2
     - 46
   * - round 5
     - 2
     -

The two left (``net6702`` into ``u_bank0/ctl_rate_mask[0]`` and the clock wire of replay SRAM 2's
``clk0``) were rerouted by the post-route ECO stage, whose own antenna rounds ended at 0. The
routing stage took 4,104 s (3,121 s in the first rebuild of this session with the kit's LEF).

.. list-table::
   :header-rows: 1

   * - figure
     - run 042
     - build 050
   * - antenna cells
     - 2,144 after routing
     - 2,804 after routing, 2,910 final
   * - cells, cell area
     - 21,003, 231,475.8 um2
     - 21,735, 233,395.1 um2
   * - utilization of the L core (floorplan check)
     - 44.996%
     - 45.027%
   * - setup at ss, func (final stage)
     - +1.058 ns
     - +0.990 ns
   * - hold at ff (final stage)
     - +0.050 ns
     - +0.051 ns
   * - ``check_antennas`` on the final database
     - 0 (diodes taken for gates)
     - 0
   * - GDS measurement, pieces over the limit
     - 19 on the routing stage's database
     - 0

The GDS measurement is a KLayout script kept outside the project, which joins every layer up to each
metal and counts gates, diffusion and metal inside the macros as well. On the earlier routing
stage's database it gave 9,771.9 on met3 against 4,512.7 for ``net6952``, as the corrected
``check_antennas`` did. It is not one of the project's checks. Its closest piece on build 050 is
``net6701`` into ``u_bank0/ctl_rate_mask[1]``, 1,291 um2 of met3 over the 0.126 um2 gate with 30.9
um2 of diffusion, at 0.88 of its limit. The rounds put 65 diodes on that net beside its buf_12
driver, because the jumpers on the global routes left its met3 run whole.

The 660 more diodes, with the repair they drew, cost 1,919 um2 of cell area, and the top now stands
0.027 points over its 45% utilization target. That miss is listed in ``signoff/pending`` with this
figure.
