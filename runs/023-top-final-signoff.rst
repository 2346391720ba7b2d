First final top and its sign-off
================================

The top was rebuilt from synthesis with ``make final-acq_top`` after ``flow/acq_top/setup.tcl`` named
the macros' layouts (``macro_gds``: the kit's two SRAMs and the bank's ``6_final.gds``). Without them
the final stage had stopped in KLayout::

    [ERROR] LEF Cell 'acq_bank' has no matching GDS/OAS cell. Cell will be empty.
    Error: finish.tcl, 52 child process exited abnormally

The routing stage sourced the first ``flow/acq_top/eco.tcl``, which drops the flow SDC's ``scan_en``
bound into the ring node's scan enables (run 020) and repairs setup and hold once more; without
those unmeetable paths repair found 2 setup and 5 hold endpoints to mend. Global routing had no
overflow, detailed routing ended with no violation, and the three antenna rounds after it took the
nets over the rule from 369 to 12 to 3 to 1 with 2,403 diodes. The stage took 1,618 s.

Sign-off (``signoff run signoff/acq_top.toml -j 8``, 25 minutes, most of it in DRC)::

    SIGNOFF FAIL acq_top (not signed off): 24 passed; failed: structure, crossings, antenna, slack,
    clocks, electrical, record; not applicable: frozen, rebuilt, faults

DRC, LVS, routing, placement, grid, static IR drop (0.57%, 10.3 mV), levels, equivalence, the bench,
gate-level runs and power (156.5 mW, 131.6 of it the six SRAMs' stand-in) passed. The failures:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
   * - slack
     - -0.199 ns func, -0.196 ns bist, ss: ``u_bank0/scan_out[0]`` to ``scan_out[4]``
     - 2 mm of buffered wire that met by 0.063 ns on global route parasitics
   * - electrical
     - slew 1.969 ns at ss on 39 pins, 412 fF on ``_17787_/Y`` (inv_4, ten loads)
     - long nets above their global route estimate after the 20% repair margin
   * - clocks
     - clock pin slew 261 ps at tt (4 pins in func, 25 in shift and bist)
     - a leaf net of the tree builder that reaches two registers 700 um apart
   * - antenna
     - ``u_replay2.u_reader.request_pointer[7]`` on met1, ratio 576 against 400
     - left after the third round
   * - structure
     - lockup latch ``scan_lockup_0`` not listed
     - configuration
   * - crossings
     - 48 crossings without an entry
     - configuration: the handshake between the ring node and the register file
   * - record
     - no row for acq_top in ``runs/signoff.csv``
     - first run

Hold passed in every mode, with 0.025 ns in shift at ff the least. The setup and electrical misses
come from global route parasitics that read long nets lighter than extraction does, so the second
``eco.tcl`` repairs with a 50% slew and capacitance margin and a 0.3 ns setup margin (run 024). The
configuration now lists the lockup latch and the crossings.

Clock arrivals after extraction
-------------------------------

Measured on ``6_final`` with each corner's SPEF, one corner a session, with the func SDC (ns, mid of
early and late). The bank's own insertion to its port registers is 2.48 at ss and 0.95 at ff.

.. list-table::
   :header-rows: 1

   * - 
     - ss
     - ff
   * - core registers, mean (range)
     - 4.745 (4.433 to 5.160)
     - 1.753 (1.666 to 1.906)
   * - bank pins
     - 2.679 to 2.735
     - 0.992 to 1.007
   * - bank pins plus insertion
     - 5.159 to 5.215
     - 1.942 to 1.957
   * - facing registers, means
     - 4.665 to 4.683
     - 1.751 to 1.761
   * - SRAM pins against their capture registers
     - -0.513 to +0.012
     - -0.151 to +0.036

The banks' registers come 0.48 to 0.55 ns after the top registers that face them at ss, and 0.18 to
0.20 ns at ff, against the 100 ps budget. The tree was balanced on placement parasitics, which the
clock stage uses, and they read the long trunk to the bank pins and the capture trees along the
SRAM edges too light: the bank pins came 0.26 to 0.32 ns later after extraction than in the clock
stage's estimate, and the capture registers of ``u_score0`` port 1 0.36 ns later. Global route
parasitics of the same tree put the bank pins at 2.745 to 2.792 ns and the facing registers at
4.676 to 4.715 ns, within 65 ps of extraction, so the balance belongs in the routing stage, after
global routing. That change has not been made.
