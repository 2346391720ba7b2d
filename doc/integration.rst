Channel bank integration notes
==============================

``acq_bank`` is hardened once and placed four times in ``acq_top``, every copy in R0, so one abstract
and one set of timing views serve all four. ``make final-acq_bank`` writes the routed database,
layout, netlist and parasitics, and ``make views-acq_bank`` writes the abstract and the timing views
from them:

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - abstract
     - ``build/acq_bank/views/acq_bank.lef``
   * - timing, one corner a file
     - ``build/acq_bank/views/acq_bank_<corner>.lib`` at ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95
   * - layout
     - ``build/acq_bank/6_final.gds``
   * - netlist and parasitics
     - ``build/acq_bank/6_final.v``, ``build/acq_bank/6_final_<corner>.spef``

Each Liberty view is written in an OpenROAD session of its own, with that corner's library and the
parasitics extracted at its RC (maximum at ss, nominal at tt, minimum at ff). We read the flow SDC
without its ``set_driving_cell`` lines, because ``write_timing_model`` would otherwise add the delay
of a modelled driver to every arc that starts at a port. The figures below come from the same
database and parasitics.

Outline and pins
----------------

The die is 345.46 by 690.92 um (run 025), with the core inset 5.52 um at the sides and 5.46 um at the
bottom and top. The strap positions, insertion delays and view figures further down were measured on the
earlier outline of 319.24 by 638.48 um (run 013) and have not been measured again on this one, except
the insertion to the 31 port registers: 2.377 ns at ss and 0.912 ns at ff (scripts/bank_port_skew.tcl
on run 025's routed bank, spread 13.8 and 6.5 ps), which the top's clock tree takes from
flow/acq_top/setup.tcl.
Every signal pin is a 0.14 by 1.0 um met2 shape on the north edge, on a met2 track, so the top reaches
them from the north. From west to east:

.. list-table::
   :header-rows: 1

   * - group
     - pins
     - x (um)
   * - symbols and control
     - ``sym_valid``, ``sym_sign_i``, ``sym_sign_q``, ``ctl_restart``, ``ctl_rate_mask[4:0]``
     - 8.90 to 62.26
   * - clock and reset
     - ``clk_core``, ``rst_core_n``
     - 75.60, 82.50
   * - drain port
     - ``drain_req``, ``drain_valid``, ``drain_last``, ``drain_count[9:0]``, ``drain_hyp[6:0]``,
       ``drain_pending``, ``drain_overrun``
     - 95.84 to 236.60
   * - scan
     - ``scan_en``, ``test_mode``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - 249.94 to 310.20

The abstract blocks met1 to met4 over the whole core, so nothing of the top may route across a bank
below met5. Each signal pin states the antenna gate and diffusion areas of the cells on its net inside
the bank (for example ``ANTENNAGATEAREA 0.126`` on ``sym_valid``), so that the top's antenna check
and repair count them.

Supply
------

The bank's grid is met1 rails under the rows and met4 straps, 1.6 um wide and 27.6 um apart for each
net, running from y = 5.2 to 631.28 um. ``VGND`` straps start at x = 18.52 um and ``VPWR`` straps
at x = 32.32 um, 11 of each. These straps are the bank's supply pins in the abstract. The top joins
them from its met5 straps, which run east and west across the banks, with a via4 array wherever a
met5 strap crosses a met4 strap of its own net.

Clock
-----

The tree is built inside the bank from a ``clkbuf_16`` placed right at the ``clk_core`` pin, so the
pin presents about 9 fF and the insertion delay hardly depends on the driver at the top. The seven
clock gates (five slot groups, the snapshot chain, the history) are balanced against the ungated
registers by the tree builder.

The insertion delay is the mean arrival of the clock's rising edge at the bank's 2,077 registers,
measured from the pin:

.. list-table::
   :header-rows: 1

   * - corner
     - ideal edge at the pin (ns)
     - driven by a ``buf_2`` (ns)
     - range over the registers (ns)
   * - ss_100C_1v60
     - 2.35
     - 2.45
     - 2.27 to 2.58
   * - tt_025C_1v80
     - 1.31
     - 1.37
     - 1.26 to 1.44
   * - ff_n40C_1v95
     - 0.88
     - 0.92
     - 0.85 to 0.97

The top drives each bank's clock pin early by this amount. The Liberty views carry it as the clock
pin's ``min_clock_tree_path`` and ``max_clock_tree_path`` (2.18 and 2.55 ns at ss, 0.83 and 0.97 ns at
ff, with the 5% derates), and every arc at the pins already includes it.

Of the 250 ps of flat skew allowed between registers that talk across the boundary, 100 ps belong to
the spread of the bank's port registers about their mean (review finding R11). These are the 31
registers right behind the data ports (the symbol, control and drain ports). On the run 015 outline
their mean arrival is 2.58 ns at ss and 0.99 ns at ff, with a spread of 12.8 and 6.0 ps.
``scripts/bank_port_skew.tcl``
measures them on the routed database and fails above its budget (100 ps, or the figure given as its
argument):

.. list-table::
   :header-rows: 1

   * - corner
     - mean arrival (ns)
     - spread about the mean (ps)
   * - ss_100C_1v60
     - 2.366
     - 5.1
   * - ff_n40C_1v95
     - 0.907
     - 2.6

They stand in the top rows, next to their pins, and hang on two leaf buffers of the ungated branch of
the tree, which is why the spread is so small. The reset reaches 1,139 registers, gated branches
included, and those lie within 176 ps of the mean at ss, where sign-off allows 300 ps.

Port timing
-----------

The budgets are half the period on each side of the boundary: 6.25 ns of input and output delay,
counted from the mean arrival at the bank's registers. The bank meets them with a worst functional
setup slack of 3.06 ns at ss and a worst hold slack of 0.098 ns at ff (sign-off, extracted parasitics,
5% derates).

At the pins, relative to the clock edge at ``clk_core``, the views give:

.. list-table::
   :header-rows: 1

   * - corner
     - data setup (ns)
     - data hold (ns)
     - reset recovery, removal (ns)
     - clock to output at 10 fF (ns)
   * - ss_100C_1v60
     - -0.21
     - 0.94
     - -0.39, 2.13
     - 3.20 to 3.43
   * - tt_025C_1v80
     - -0.30
     - 0.62
     - -0.26, 1.14
     - 1.76 to 1.86
   * - ff_n40C_1v95
     - -0.25
     - 0.42
     - -0.17, 0.75
     - 1.18 to 1.24

The negative setup and the large hold and removal figures come from the insertion delay. Once the top
drives the pin early by that delay, they become ordinary register-to-register figures. Note that the
views leave out what the top's own tree adds between its registers and the bank's pin, so the flat
timing script, not the views, has the last word on the boundary paths.
