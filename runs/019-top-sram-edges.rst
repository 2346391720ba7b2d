Global routing at the SRAM data edges
=====================================

After the bank grew to 343.16 x 686.32 um the top was floorplanned and placed again (die 3,145.94 x
2,366.40 um, 15,523 cells after placement). Global routing of the placed top, with the flow's layer
adjustments of 0.60, 0.45, 0.20 and 0.15 on met1 to met4, overflowed along the north edge of every
SRAM::

    met2            523966         64672           12.34%             0 /  2 / 115
    met4            376270         14027            3.73%             0 /  1 / 25
    Total          1883249        212421           11.28%             2 /  5 / 144

All 143 overflowing cells sat in one row of cells per macro: y = 600.3 um over the lower replay
SRAMs, 1,248.9 um over the upper ones and 1,345.5 um over the score SRAMs. Each held one or two
``dout`` nets and had a vertical capacity of 0 or 1. The floorplan put each SRAM's top edge 0.8 um
above a multiple of 6.9 um, the global routing cell, so the edge cut the cell 0.8 um above its
lower boundary. The macros' obstructions on met1 to met4 stop 0.62 um short of the edge, so they
reached 0.18 um into the cell that holds the pins, and the global router takes a track that an
obstruction crosses anywhere in a cell as blocked there. Every vertical track in those cells was
blocked, and each ``dout`` wire that left its pin upwards overflowed.

A first trial moved the capture flops 7 um away from the edge, out of that cell. That left 121
overflows in the same cells, because the wires still had to leave the pins' cell, so the change
was taken out again. With the top edges 0.6 um above a multiple of 6.9 um the obstructions end
just below a cell boundary, the pins reach into the cell above, and that cell keeps its vertical
tracks:

.. list-table::
   :header-rows: 1

   * - SRAM top edge above the grid
     - capture flops
     - overflow (met1 / met2 / met3 / met4)
   * - 0.8 um
     - rows next to the edge
     - 144 (2 / 115 / 2 / 25)
   * - 0.8 um
     - from 7 um off the edge
     - 121 (1 / 101 / 1 / 18)
   * - 0.6 um
     - rows next to the edge
     - 0

The macros moved down by 0.2 um and the placement is otherwise the same. ``scripts/check_floorplan.tcl``
passes on it: 44.96% utilization on the L against 45.98%, every clearance and channel, the
farthest capture flop 16.9 um from its pin, four top chains of at most 887 flops. Placement with the
flow SDC and ideal clocks gave a worst slack of -0.273 ns (TNS -0.973 ns) and a hold slack of 0.466 ns
at ss.
