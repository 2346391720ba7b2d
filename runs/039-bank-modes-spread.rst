Bank on the sign-off modes' SDCs, spread over its whole core
=============================================================

Two changes reached the bank. Every stage now repairs and reports on the func and shift SDCs at ss
and ff, in place of the flow SDC that left ``scan_en`` and ``test_mode`` free (review item C1), and
placement spreads the cells over the whole core (C2). Run 038's bank packed toward its north pin
edge at a placement density of 0.60 and left the south quarter of the core at 6.1% cell density.

The first trial placed at 0.52, the final utilization and two points. The south quarter rose to
25.2% placed and 27.8% final, since the placer still fills toward the pins until it reaches the
target. At 0.47, 2.5 points above the placed utilization of 44.5%, the quarters came out even.

That trial also failed the sign-off ``electrical`` check: 17 pins over the 1 ns slew limit, all on
the ``scan_en`` port net, which drove the 16 ``buf_8`` of its fanout tree (3.02 ns at ss). Case
analysis holds ``scan_en`` constant in both modes, and ``buffer_ports`` and ``repair_design`` skip a
constant net. The flow now takes the case analysis off for port buffering and electrical repair and
puts it back after (``with_free_constants`` in ``flow/scenes.tcl``); in a trial on the placed bank
the net's slew went from 3.04 ns to 0.21 ns with the setup slack unchanged.

Floorplan check (``FLOORPLAN_STAGE=6_final``)::

    PASS     acq_bank utilization     49.426% of a 227406 um2 core, target 50%, routed database
    PASS     acq_bank spread          quarters from the south 42.9% 49.6% 49.6% 48.9%, emptiest 42.9% and fullest 49.6%, mean 47.8%, limit 70% of the mean

.. list-table::
   :header-rows: 1

   * - figure
     - run 038
     - density 0.52
     - density 0.47
   * - south quarter, final
     - 6.7%
     - 27.8%
     - 42.9%
   * - placed setup at ss, func
     - +3.378 ns (flow SDC)
     - +4.302 ns
     - +4.227 ns
   * - hold buffers at the clock stage
     - 109
     - 227
     - 241
   * - final cells, cell area
     - 10,030, 107,498 um2
     - 10,194, 109,086 um2
     - 108,614 um2
   * - final setup ss / hold ff (flow, extracted)
     - +1.940 / +0.098 ns
     - +2.846 / +0.086 ns
     - +2.737 / +0.095 ns
   * - sign-off setup / hold
     - +3.026 / +0.094 ns
     - not run to the end
     - +2.735 / +0.095 ns
   * - wire length, power
     - 257,990 um, 12.03 mW
     - 288,200 um
     - 288,260 um, 12.29 mW

The clock stage's hold repair now works in the shift scenes too, and puts more delay cells on the
reset tree for the removal checks of the func SDC's reset budget; the worst setup of both modes is
that tree's recovery path through ``hold548`` (1.117 ns at ss).

``signoff run signoff/acq_bank.toml --only logic,layout,decks,timing,project`` on the last build::

    SIGNOFF FAIL acq_bank (not signed off): 23 passed; failed: record; not applicable: frozen, macros, rebuilt, levels, faults; not run: design, bench, coverage, mutants, gatesim
            fail power_mw: 12.291, recorded as 12.029 (within 0.241)
            fail setup_slack_ns: 2.7353, recorded as 3.0259 (within 0.25)
            fail wire_length_um: 2.8826e+05, recorded as 2.5799e+05 (within 5.16e+03)

The record check fails because spreading the cells moved the main figures; the bank's row in
``runs/signoff.csv`` is renewed from the whole run of the landed build. The function group ran
separately on the new bench (doc/mutants.rst).

Worst paths (``python3 scripts/path_excerpt.py signoff build/signoff/acq_bank``, ss and ff)::

    func   ss  setup  asynchronous  2.735  rst_core_n -> g_slot[27].u_slot.count[6]_reg  hold548/X dlygate4sd3_1 1.117, fanout_buffer_445/X buf_8 0.473
    func   ss  hold   clk_core      0.539  g_slot[33].u_slot.count[3]_reg -> g_slot[33].u_slot.snapshot[2]_reg/SCD
    func   ff  hold   clk_core      0.095  g_slot[81].u_slot.count[1]_reg -> g_slot[35].u_slot.increment_reg/SCD
    shift  ss  setup  asynchronous  16.485 rst_core_n -> g_slot[27].u_slot.count[6]_reg
    shift  ff  hold   clk_core      0.095  (as func)
