Channel bank integration notes
==============================

``acq_bank`` is hardened once and placed four times in ``acq_top``. All four copies stand in R0 in
one row along the south side of the west leg, so one abstract and one set of timing views serve every
copy. The figures on this page come from run 041's final bank and its sign-off report (SIGNOFF PASS),
unless the text names another source. Run 041's bank is the one that run 039 settled on, placed at a
density of 0.47 and repaired on the func and shift SDCs.

.. list-table::
   :header-rows: 1

   * - view
     - committed
     - built by
   * - abstract
     - ``views/acq_bank/acq_bank.lef``
     - ``make views-acq_bank``, into ``build/acq_bank/views/``
   * - timing, one file a corner
     - ``views/acq_bank/acq_bank_<corner>.lib`` at ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95
     - ``make views-acq_bank``
   * - constraints, one file a mode and corner
     - ``views/acq_bank/acq_bank_<mode>_<corner>.sdc`` for func and shift at the three corners
     - ``make handoff-sdc-acq_bank``, into ``build/acq_bank/views/``
   * - chain map and pin table
     - ``views/acq_bank/scan_map_acq_bank.txt``, ``pins_acq_bank.rst``
     - ``scripts/scan_map.tcl``, ``scripts/pin_table.tcl``
   * - layout, netlist, parasitics
     - not committed: ``build/acq_bank/6_final.gds``, ``6_final.v``, ``6_final_<corner>.spef``
     - ``make final-acq_bank``

Each Liberty view is written in an OpenROAD session of its own, with that corner's library and the
parasitics extracted at its RC (maximum at ss, nominal at tt, minimum at ff). The constraints that
``flow/views.tcl`` reads leave out ``set_driving_cell``, because ``write_timing_model`` would otherwise
add the delay of a modelled driver to every arc that starts at a port.

Outline and placements
----------------------

The die is 345.46 by 690.92 um around a core of 334.42 by 680.00 um. Every signal pin is a 0.14 by
1.00 um met2 shape on the north edge, on a met2 track, in data-flow order from west to east: symbols
and control, clock and reset, the drain port, then scan. The table at the end of this page gives each
pin's centre.

The top places the four copies 40 um apart with their pinless sides flush with the core edge. The
positions below are those of run 041's top floorplan, and they have not moved since run 038:

.. list-table::
   :header-rows: 1

   * - instance
     - orientation
     - lower left (um)
     - scan pins at the top
   * - ``u_bank0``
     - R0
     - (10.12, 10.88)
     - ``scan_in[7:4]``, ``scan_out[7:4]``
   * - ``u_bank1``
     - R0
     - (395.58, 10.88)
     - ``scan_in[11:8]``, ``scan_out[11:8]``
   * - ``u_bank2``
     - R0
     - (781.04, 10.88)
     - ``scan_in[15:12]``, ``scan_out[15:12]``
   * - ``u_bank3``
     - R0
     - (1,166.50, 10.88)
     - ``scan_in[19:16]``, ``scan_out[19:16]``

Since every copy has the same orientation and the same height above the die edge, the abstract, the
timing views and the supply crossings are the same for each. The abstract obstructs nwell to met4 over
the core (x = 5.22 to 340.24 um, y = 5.20 to 690.92 um), so nothing of the top may route across a bank
below met5. Each signal pin states the antenna gate and diffusion areas of the cells on its net inside
the bank (for example ``ANTENNAGATEAREA 0.8520`` on ``clk_core``), so that the top's antenna check and
repair count them. The areas are read from the flow's cell LEF, in which the antenna diode has a
diffusion area and no gate area (``flow/platform/cell_lef.tcl``). The kit's own LEF also gives the
diode a gate area, and OpenROAD's antenna checker then counts every diode on a net as a gate, so a
level that reads the kit's LEF passes nets that break the rule. The figures are totals, with no
metal of the bank's own: a measurement of the bank's GDS found at most 12.4 um2 of side area inside
the bank on any pin's net, except ``scan_in[0]``, whose gate joins only through 23.2 um2 of met3, and
``scan_out[0]``, whose driver joins only from met3 with 192.5 um2 of met3 on the net. The top's sign-off ``macros`` check of run 041 found the abstract, the timing
views and the RTL to agree on every pin.

Supply
------

The bank's grid is met1 rails under the rows and met4 straps, which are its supply pins in the
abstract. There are 12 ``VGND`` and 12 ``VPWR`` straps, 1.6 um wide at 27.6 um pitch, running from
y = 5.20 to 685.68 um. The first ``VGND`` strap starts at x = 18.52 um and the first ``VPWR`` strap at
x = 32.32 um. The top's met5 straps run east and west across the banks at 54.4 um pitch for each net,
and the top's grid puts a via4 array wherever a met5 strap crosses a met4 strap of its own net.

Alone, fed over its own 12 strap shapes of each net, the bank drops 0.0085% on ``VPWR`` (0.153 mV)
and 0.0086% on ``VGND`` (0.154 mV) at its workload power of 12.29 mW at tt, against its 1% share of the
IR limit (sign-off ``ir`` and ``power``). Power was measured at tt only, as at the top.

Clock
-----

The tree is built inside the bank from a ``clkbuf_16`` placed right at the ``clk_core`` pin, so the
pin presents 9 fF and the insertion delay hardly depends on the driver at the top. The seven clock
gates (five slot groups, the snapshot chain and the history) are balanced against the ungated
registers by the tree builder.

The insertion is measured from the pin to the rising edge at the registers, three ways:

.. list-table::
   :header-rows: 1

   * - corner
     - all 2,077 registers, mean (ns)
     - 31 port registers, mean and spread
     - Liberty clock tree path, rise (ns)
   * - ss_100C_1v60
     - 2.567
     - 2.654 ns, 14.3 ps
     - 2.252 to 2.584
   * - tt_025C_1v80
     - 1.437
     - 1.500 ns, 10.3 ps
     - 1.258 to 1.459
   * - ff_n40C_1v95
     - 0.967
     - 1.020 ns, 8.0 ps
     - 0.842 to 0.994

The first column is the sign-off ``clocks`` check's mean arrival. The second is
``scripts/bank_port_skew.tcl``, which measures the registers right behind the symbol, control and
drain ports on the routed database and fails above its 100 ps budget (review finding R11). Its shell
line, which ``make own-checks`` runs, covers ss and ff. The three rows here come from its Tcl part, one
OpenROAD session a corner, on run 041's bank. For example, at tt:

.. code-block:: text

   BLOCK=acq_bank CORNER=tt_025C_1v80 BUDGET_PS=100 THREADS=2 openroad -no_init -no_splash -exit scripts/bank_port_skew.tcl

The worst register is ``rate_mask[4]_reg`` at every corner. The third column is what the Liberty views
carry as ``min_clock_tree_path`` and ``max_clock_tree_path``. The 31 port registers hang on six leaf
buffers of the tree's ungated branch, which keeps their spread small.

The top drives each bank's clock pin early by the port-register insertion that
``flow/acq_top/setup.tcl`` gives as ``bank_port_insertion_ns``. That figure is the insertion as the
top's own timer sees it, where the bank is a macro: the mean arrival at the port registers less the
arrival at the output of the ``clkbuf_16`` that drives the bank pin from 3 um away. Flat timing of run
041 (``make flat-timing``, item ``insertion``) measured it on the bank's netlist and parasitics at
2,578 ps at ss and 991 ps at ff, the same within 1 ps in all four banks. The table's 2.654 ns is more,
because the bank's own SDC drives ``clk_core`` from a ``buf_2``. Up to run 041 the top used 2.38 ns
and 0.91 ns, figures from run 025's bank, and its port registers came about 0.2 ns after the top's
target at ss. From run 042 the top uses 2.58 ns and 0.99 ns, and flat timing fails when its own
measure moves more than 30 ps from the figure (bad case ``tests/cases/flat_timing_bad/stale_insertion.tcl``).

Of the 250 ps of flat skew allowed between registers that talk across the boundary, the bank's own
registers on those paths lie within 26.4 ps of each other at ss and 14.8 ps at ff (flat timing of
run 042). The rest belongs to the top, whose registers facing a bank sat on separate leaves of its
tree and spread over 400 to 610 ps at ss in run 041. From run 042 the top's post-route ECO trims each of those registers
to within 100 ps of its bank's port registers (``flow/acq_top/clock_trim.tcl``). Flat timing measures
the worst pair of each bank, as launch minus capture:

.. list-table::
   :header-rows: 1

   * - corner
     - ``u_bank0`` (ps)
     - ``u_bank1`` (ps)
     - ``u_bank2`` (ps)
     - ``u_bank3`` (ps)
   * - ss_100C_1v60
     - +109.2
     - +162.0
     - +178.1
     - -169.6
   * - ff_n40C_1v95
     - +37.6
     - +43.2
     - +62.0
     - -58.4

All eight are within the 250 ps budget, in every mode (run 042; run 041 measured +439.8, -320.0,
-554.9 and -385.1 ps at ss, when flat timing also paired bank registers with the reference register
of the top's output ports, which run 042's record explains). Setup (+0.873 ns worst, shift at ss), hold (+0.050 ns at ff) and the SRAM
read paths pass in the same run. Flat timing of run 042 also measures the bank's insertion as the top
sees it at 2,579.8 to 2,580.4 ps at ss and 991.9 to 992.1 ps at ff.

Port timing
-----------

The budgets are half the period on each side of the boundary: 6.25 ns of input and output delay in
the functional mode, counted from the mean arrival at the bank's registers, and 20 ns in scan shift.
The reset comes from the top's synchronizer, so its release is timed against the same budget. The
bank meets them with a worst setup slack of +2.735 ns at ss and a worst hold slack of +0.095 ns at ff
(sign-off ``slack``, extracted parasitics, 5% derates). The worst setup path is the reset's recovery
at ``g_slot[27].u_slot.count[6]_reg``, and the worst hold path ends at a scan input
(``g_slot[35].u_slot.increment_reg/SCD``). All 1,138 registers on port paths, the reset's included,
lie within 0.215 ns of the mean at ss (sign-off limit 0.3 ns).

The Liberty views give setup and hold at every input pin, with the reset's recovery and removal as
its setup and hold arcs, and clock-to-output at every output. Their data setup figures come out
negative and their hold figures large, because the insertion delay is inside the view (at ss, for
example, a rising ``sym_valid`` needs a setup of -1.068 ns and a hold of 1.152 ns). Once the top
drives the pin early by that delay, they become ordinary register-to-register figures. The views
leave out what the top's own tree adds between its registers and the bank's pin, so the flat timing
script, not the views, has the last word on the boundary paths.

Pin table
---------

.. include:: pins_acq_bank.rst
