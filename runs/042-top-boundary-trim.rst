Top with the bank insertion read in context and the boundary registers trimmed
==============================================================================

Run 041 passed sign-off on both levels, but flat timing found the skew between a bank's registers and
the top registers that talk to them at 320 to 555 ps at ss, against the 250 ps of the specification.
This run finds three causes and mends them. The bank is run 039's, unchanged. The top was built
again from synthesis at 8 threads (``make final-acq_top views-acq_top``) with the flow of this run's
commit.

Cause 1: the bank's insertion as the top's timer sees it
--------------------------------------------------------

The clock stage and the ECO drive each bank pin early by ``bank_port_insertion_ns`` of
``flow/acq_top/setup.tcl``. Run 041's closing note took the figure for stale, because the bank alone
(``scripts/bank_port_skew.tcl``) measures 2.654 ns at ss against the 2.38 ns there. Flat timing says
otherwise: the bank alone is driven from the ``buf_2`` of its SDC, and the top drives it from a
``clkbuf_16`` 3 um from the pin. Measured as the top's timer reckons it, the port registers' mean
arrival less the arrival at that buffer's output, on the flat design of run 041, the insertion is
2,578 ps at ss and 991 ps at ff, within 1 ps in all four banks (a probe session on run 041's flat
timing, then the new item below). The top used 2.38 and 0.91 ns, so its balance put the banks' port
registers about 0.2 ns later than aimed at ss.

``flow/acq_top/setup.tcl`` now gives 2.58 and 0.99 ns, and ``scripts/flat_timing.tcl`` measures the
same difference on every run and fails when it moves more than 30 ps from the figure (item
``insertion/u_bankN``). Its bad case ``tests/cases/flat_timing_bad/stale_insertion.tcl`` slows bank
2's first clock cell by 100 ps; on run 041's build the item failed at 112.4 ps off. On this run's
build it reads 2,579.8 to 2,580.4 ps at ss and 991.9 to 992.1 ps at ff, within 2.1 ps of the
figure, and ``make flat-timing-bad`` shows all three bad cases failing on their items.

Cause 2: the spread of the top registers that face a bank
---------------------------------------------------------

The top registers that talk to one bank (31 of them: the drain return pipe, the lock's rate mask,
the symbol pipe, the replay reader's valid and restart, the drain request and one register-file read
register) hang on separate leaves of the top's tree and spread over 400 to 610 ps at ss in run 041
(``u_symbol_bank_pipe3`` at 4.93 ns, ``u_drain_return_pipe3`` at 5.54 ns). Whatever the bank pin's
balance, some pair is then far apart. The post-route ECO now trims them
(``flow/acq_top/clock_trim.tcl``), in each of its three rounds on that round's extraction: it finds
the registers as flat timing does (start points of paths into the bank's data pins and end points of
paths out of them), in the first round delays the bank pin until its latest register is within
100 ps of the bank's port registers, and gives each register earlier than that a delay cell on its
own clock pin, aimed at the bank. The 100 ps are the specification's share of the 250 ps for the top
registers about the bank's compensated pin arrival. In build e below the first round put in 54 cells,
none at a bank pin, and the later rounds none. Worst pair at ss in the ECO's clock report
(``5_1_eco_clock.rpt``), on each round's own extraction, against flat timing on the final database:

.. list-table::
   :header-rows: 1

   * - bank
     - round 1, before the trim (ns)
     - round 1, after it
     - round 3
     - flat timing, final (ps)
   * - ``u_bank0``
     - 0.250
     - 0.043
     - 0.092
     - +109.2
   * - ``u_bank1``
     - 0.270
     - 0.066
     - 0.148
     - +162.0
   * - ``u_bank2``
     - 0.339
     - 0.117
     - 0.162
     - +178.1
   * - ``u_bank3``
     - 0.338
     - 0.101
     - 0.169
     - -169.6

After round 1 the repair's hold buffers and the reroutes move the registers later than their bank by
up to 0.169 ns; the later rounds do not move the bank pins.

A third cause in flat timing itself
-----------------------------------

Flat timing paired every register with the capture pin of each path through a bank pin. A path from
a bank register through the bank's scan output to the top's ``scan_out`` port has no capture register:
its target clock path ends at the register that the port budget counts from (the SDC's reference pin,
here ``u_lock2.locked_hyp[2]_reg``), and that pair read 260 to 357 ps at ss in the third build below.
The specification budgets 250 ps "between any two registers that talk across the bank boundary", and
the port path has its own budget and slack (``cross_setup``). ``scripts/flat_timing.tcl`` now takes no
capture register for a path that ends at a top-level port; a path that starts at one had none already.
Both bad cases still fail their items (below).

Builds of this run
------------------

Each build ran the top's ECO again on the same routed database (``5_route.odb``, made once with the new
insertion figure); synthesis to routing ran once, at 8 threads.

.. list-table::
   :header-rows: 1

   * - build
     - change
     - result
   * - a
     - insertion figure, trim in every round
     - ECO round 3 stopped in ``repair_design`` with RSZ-0074 on net ``_03440_`` (route to 1 of 4
       loads)
   * - b
     - a full ``global_route`` at the start of rounds 2 and 3, in the same session
     - the same RSZ-0074
   * - c
     - rounds 2 and 3 each in a session of its own
     - ECO passed; sign-off ``electrical`` failed: replay SRAM 3 and 2 ``clk1`` at 1.883 and 1.519 ns
       of slew at ss (limit 1 ns), their buffers 1,498 and 1,732 um from the pins; final utilization
       45.009% (floorplan check); flat skew 98 to 155 ps on the pairs of registers
   * - d
     - repeaters on every SRAM clock pin's wire over 650 um, trim cells shared by the registers of one
       clock net
     - not signed off: the twelve SRAM clocks came later and took 106 hold buffers, and the trim crept:
       45, 79 and 74 cells over the rounds, the banks' port registers at 5.9 to 6.1 ns at ss (5.3 in
       build c), final setup +0.142 ns and hold -0.065 ns at ff in the flow's report
   * - e
     - repeaters only where the SRAM pin's slew on the extraction is over 0.8 ns (the two above), one
       trim cell a register, the bank pins delayed in the first round only
     - SIGNOFF PASS (32 checks); flat timing passes, skew 109 to 178 ps at ss; utilization 44.996%

Build a's first failure: a global route at the start of round 3 in the same session did not mend it
(build b), while a new session on the second round's database, its own extraction and a fresh
``global_route`` repaired the same net (probe: ``global_route``, ``global_route -start_incremental``
and ``repair_design`` on ``5_1_eco_round2.odb``), and a trial of the third round alone in a copy of
the checkout ran to its end. So each round after the first runs in a session of its own, which the
round before starts on the database that it wrote (``flow/eco.tcl``); what the report needs from the
first round is carried in ``objects/5_1_eco_carried.tcl``.

Slack by stage and mode
-----------------------

Worst slack of each scene from the stages' own reports, in ns:

.. list-table::
   :header-rows: 1

   * - stage
     - func setup ss
     - shift setup ss
     - bist setup ss
     - func hold ff
     - shift hold ff
     - bist hold ff
   * - placement (``3_place.rpt``)
     - 1.401
     - 8.250
     - 1.401
     - -1.038
     - -1.038
     - -1.038
   * - clock tree (``4_cts.rpt``)
     - 1.318
     - 3.169
     - 1.318
     - -0.051
     - -0.051
     - -0.051
   * - global route, after repair (``5_route.rpt``)
     - 1.102
     - 3.119
     - 1.102
     - 0.101
     - 0.101
     - 0.101
   * - final, extracted (``6_final.rpt``)
     - 1.058
     - 3.015
     - 1.177
     - 0.053
     - 0.050
     - 0.050

Placement came out as run 041's (the same cells and slack), since it does not read the figure. With
the new figure the clock stage drives the bank pins 0.15 to 0.42 ns earlier at ss than in run 041
(``4_cts_clock.rpt``).

Cells and area: 15,298 cells and 159,019 um2 in the scan netlist, 21,003 cells and 231,476 um2
final (growth 1.456; run 041: 1.452), 2,144 antenna diodes after routing. The ECO added 300 cells:
54 trim cells, 54 split buffers, 23 repeaters (5 of them on the two SRAM clock wires), 3 delay cells
at bank pins, and 103 hold buffers over its three rounds. The final utilization of the L core is
44.996% (floorplan check on the final layout, target 45%). The ECO's report gives ``seconds 1036``,
the whole stage, counted from the first round's session.

Sign-off and own checks
-----------------------

On build e, ``make handoff-views`` and then ``signoff run signoff/acq_top.toml -j 14 --record``::

    SIGNOFF PASS acq_top: 32 passed; not applicable: frozen, record
    figures: synth_cells=15294 die_area_um2=7.6149e+06 cell_area_um2=2.3148e+05 wire_length_um=1.5513e+06 power_mw=161.04 setup_slack_ns=1.0716 hold_slack_ns=0.049772

The bank's ``signoff run signoff/acq_bank.toml --release -j 4`` on the same bank (run 039's) gave
SIGNOFF PASS with 30 checks passed and its record compared (17 of 17 figures within tolerance). The
top's ``--release`` run was not made on this build: ``--release`` and ``--record`` cannot run together,
and the release run belongs to the clean checkout (run 043). The project's own checks on build e::

    SCAN SIM PASS: acq_bank (4 chains, 1,560 shift cycles), acq_top (20 chains, 2,294 shift cycles)
    FOURSTATE SIM PASS
    PASS acq_top utilization 44.996% of a 6147491 um2 core, target 45%, routed database
    PASS acq_bank utilization 49.426%, spread 42.9% to 49.6% by quarter
    floorplan check on the placed databases: every item passes
    bank port-register spread: 14.3 ps at ss, 8.0 ps at ff (PASS)
    make flat-timing: passed; make flat-timing-bad: each of the three bad cases fails its item

They ran as scripts on the built databases (``scripts/scan_shift_sim.sh``, ``scripts/fourstate_sim.sh``,
``scripts/check_floorplan.tcl``), not through ``make own-checks``, because a ``make`` call with
``THREADS=2`` during this run rebuilt the bank's stages up to its routing under other hash stamps
before it was stopped; ``make final-acq_top`` at 8 threads then rebuilt the bank's stages through
routing to the same databases as before, so its final stage did not run again and its GDS stood
(sha256 77410b6b...).

Flat timing (``build/flat_timing/summary.txt``)::

    mode   corner        setup   hold   skew0   skew1   skew2   skew3  sram_setup sram_hold
    func   ss_100C_1v60  1.100  0.248   109.2   162.0   178.1  -169.6   4.007     5.593
    func   ff_n40C_1v95  4.296  0.051    37.6    43.2    62.0   -58.4   4.940     6.213
    shift  ss_100C_1v60  0.873  0.248   109.2   162.0   178.1  -169.6  17.757    19.343

Worst paths
-----------

The top's sign-off paths (``python3 scripts/path_excerpt.py signoff build/signoff/acq_top``):

=====  ============  =====  ==========  =====  ===============================================  ===============================================  ================================================================
mode   corner        check  group       slack  startpoint                                       endpoint                                         costliest stages (ns)
=====  ============  =====  ==========  =====  ===============================================  ===============================================  ================================================================
func   ss_100C_1v60  setup  clk_core    1.072  ``u_bank0``                                      ``scan_out[4]``                                  ``u_bank0/scan_out[0]`` acq_bank 4.470
                                                                                                                                                 ``wire6793/X`` buf_8 0.667
                                                                                                                                                 ``wire6792/X`` buf_8 0.519
func   ss_100C_1v60  hold   clk_core    0.248  ``u_arbiter.candidate_rank[6]_reg``              ``u_score0.score_value[0]_reg``                  ``u_arbiter.candidate_rank[6]_reg/Q`` sdfxtp_2 0.726
                                                                                                                                                 net to ``u_score0.score_value[0]_reg/SCD`` 0.001
func   tt_025C_1v80  setup  clk_core    3.303  ``u_bank0``                                      ``scan_out[4]``                                  ``u_bank0/scan_out[0]`` acq_bank 2.465
                                                                                                                                                 ``wire6793/X`` buf_8 0.366
                                                                                                                                                 ``wire6792/X`` buf_8 0.283
func   tt_025C_1v80  hold   clk_core    0.092  ``u_replay1.u_writer.func_addr0[6]_reg``         ``u_replay1.u_collar.g_sram.u_sram.u_macro``     ``u_replay1.u_writer.func_addr0[6]_reg/Q`` sdfrtp_1 0.330
                                                                                                                                                 ``_13867_/Y`` nand2_2 0.147
                                                                                                                                                 ``_13866_/Y`` nand2_1 0.077
func   ff_n40C_1v95  setup  clk_core    4.248  ``u_bank0``                                      ``scan_out[4]``                                  ``u_bank0/scan_out[0]`` acq_bank 1.642
                                                                                                                                                 ``wire6793/X`` buf_8 0.229
                                                                                                                                                 ``wire6792/X`` buf_8 0.174
func   ff_n40C_1v95  hold   clk_core    0.051  ``u_drain_return_pipe1.stage[10]_reg``           ``u_drain_return_pipe1.stage[9]_reg``            ``u_drain_return_pipe1.stage[10]_reg/Q`` sdfrtp_1 0.193
                                                                                                                                                 net to ``u_drain_return_pipe1.stage[9]_reg/SCD`` 0.000
shift  ss_100C_1v60  setup  path delay  2.997  ``rst_core_n``                                   ``ANTENNA_641/DIODE``                            ``fanout_buffer_196/X`` buf_6 0.578
                                                                                                                                                 ``fanout_buffer_214/X`` buf_12 0.466
                                                                                                                                                 ``wire6336/X`` buf_16 0.455
shift  ss_100C_1v60  hold   clk_core    0.248  ``u_arbiter.candidate_rank[6]_reg``              ``u_score0.score_value[0]_reg``                  ``u_arbiter.candidate_rank[6]_reg/Q`` sdfxtp_2 0.726
                                                                                                                                                 net to ``u_score0.score_value[0]_reg/SCD`` 0.001
shift  tt_025C_1v80  setup  path delay  7.229  ``rst_core_n``                                   ``ANTENNA_641/DIODE``                            ``fanout_buffer_196/X`` buf_6 0.324
                                                                                                                                                 ``fanout_buffer_214/X`` buf_12 0.253
                                                                                                                                                 ``wire6336/X`` buf_16 0.250
shift  tt_025C_1v80  hold   clk_core    0.092  ``u_replay1.u_writer.func_addr0[6]_reg``         ``u_replay1.u_collar.g_sram.u_sram.u_macro``     ``u_replay1.u_writer.func_addr0[6]_reg/Q`` sdfrtp_1 0.330
                                                                                                                                                 ``_13867_/Y`` nand2_2 0.147
                                                                                                                                                 ``_13866_/Y`` nand2_1 0.077
shift  ff_n40C_1v95  setup  path delay  9.030  ``rst_core_n``                                   ``ANTENNA_641/DIODE``                            ``fanout_buffer_196/X`` buf_6 0.211
                                                                                                                                                 ``wire7830/X`` buf_16 0.164
                                                                                                                                                 ``fanout_buffer_214/X`` buf_12 0.159
shift  ff_n40C_1v95  hold   clk_core    0.050  ``u_replay0.u_collar.bist_address_hold[6]_reg``  ``u_replay2.u_collar.bist_address_hold[6]_reg``  ``u_replay0.u_collar.bist_address_hold[6]_reg/Q`` sdfrtp_1 0.218
                                                                                                                                                 net to ``u_replay2.u_collar.bist_address_hold[6]_reg/SCD`` 0.000
bist   ss_100C_1v60  setup  clk_core    1.077  ``u_bank0``                                      ``scan_out[4]``                                  ``u_bank0/scan_out[0]`` acq_bank 4.470
                                                                                                                                                 ``wire6793/X`` buf_8 0.667
                                                                                                                                                 ``wire6792/X`` buf_8 0.519
bist   ss_100C_1v60  hold   clk_core    0.248  ``u_arbiter.candidate_rank[6]_reg``              ``u_score0.score_value[0]_reg``                  ``u_arbiter.candidate_rank[6]_reg/Q`` sdfxtp_2 0.726
                                                                                                                                                 net to ``u_score0.score_value[0]_reg/SCD`` 0.001
bist   tt_025C_1v80  setup  clk_core    3.306  ``u_bank0``                                      ``scan_out[4]``                                  ``u_bank0/scan_out[0]`` acq_bank 2.465
                                                                                                                                                 ``wire6793/X`` buf_8 0.366
                                                                                                                                                 ``wire6792/X`` buf_8 0.283
bist   tt_025C_1v80  hold   clk_core    0.111  ``u_arbiter.candidate_rank[6]_reg``              ``u_score0.score_value[0]_reg``                  ``u_arbiter.candidate_rank[6]_reg/Q`` sdfxtp_2 0.373
                                                                                                                                                 net to ``u_score0.score_value[0]_reg/SCD`` 0.001
bist   ff_n40C_1v95  setup  clk_core    4.250  ``u_bank0``                                      ``scan_out[4]``                                  ``u_bank0/scan_out[0]`` acq_bank 1.642
                                                                                                                                                 ``wire6793/X`` buf_8 0.229
                                                                                                                                                 ``wire6792/X`` buf_8 0.174
bist   ff_n40C_1v95  hold   clk_core    0.050  ``u_replay0.u_collar.bist_address_hold[6]_reg``  ``u_replay2.u_collar.bist_address_hold[6]_reg``  ``u_replay0.u_collar.bist_address_hold[6]_reg/Q`` sdfrtp_1 0.218
                                                                                                                                                 net to ``u_replay2.u_collar.bist_address_hold[6]_reg/SCD`` 0.000
=====  ============  =====  ==========  =====  ===============================================  ===============================================  ================================================================


Flat timing's paths (``python3 scripts/path_excerpt.py flat build/flat_timing``):

=====  ============  =====  ==========  =====  ===============================================  ===============================================  ================================================================
mode   corner        check  group       slack  startpoint                                       endpoint                                         costliest stages (ns)
=====  ============  =====  ==========  =====  ===============================================  ===============================================  ================================================================
func   ss_100C_1v60  setup  clk_core    1.100  ``u_bank0/rate_mask[1]_reg``                     ``scan_out[4]``                                  ``u_bank0/rate_mask[1]_reg/Q`` sdfrtp_1 1.017
                                                                                                                                                 ``u_bank0/output495/X`` buf_2 0.727
                                                                                                                                                 ``wire6793/X`` buf_8 0.667
func   ss_100C_1v60  hold   clk_core    0.248  ``u_arbiter.candidate_rank[6]_reg``              ``u_score0.score_value[0]_reg``                  ``u_arbiter.candidate_rank[6]_reg/Q`` sdfxtp_2 0.726
                                                                                                                                                 net to ``u_score0.score_value[0]_reg/SCD`` 0.001
func   ff_n40C_1v95  setup  clk_core    4.296  ``u_bank0/rate_mask[1]_reg``                     ``scan_out[4]``                                  ``u_bank0/rate_mask[1]_reg/Q`` sdfrtp_1 0.352
                                                                                                                                                 ``wire6793/X`` buf_8 0.229
                                                                                                                                                 ``u_bank0/output495/X`` buf_2 0.210
func   ff_n40C_1v95  hold   clk_core    0.051  ``u_drain_return_pipe1.stage[10]_reg``           ``u_drain_return_pipe1.stage[9]_reg``            ``u_drain_return_pipe1.stage[10]_reg/Q`` sdfrtp_1 0.193
                                                                                                                                                 net to ``u_drain_return_pipe1.stage[9]_reg/SCD`` 0.000
shift  ss_100C_1v60  setup  path delay  0.873  ``rst_core_n``                                   ``u_bank1/g_slot[10].u_slot.count[2]_reg``       ``u_bank1/hold548/X`` dlygate4sd3_1 1.263
                                                                                                                                                 ``fanout_buffer_87/X`` buf_4 0.653
                                                                                                                                                 ``fanout_buffer_208/X`` buf_12 0.545
shift  ss_100C_1v60  hold   clk_core    0.248  ``u_arbiter.candidate_rank[6]_reg``              ``u_score0.score_value[0]_reg``                  ``u_arbiter.candidate_rank[6]_reg/Q`` sdfxtp_2 0.726
                                                                                                                                                 net to ``u_score0.score_value[0]_reg/SCD`` 0.001
shift  ff_n40C_1v95  setup  path delay  8.284  ``rst_core_n``                                   ``u_bank0/g_slot[14].u_slot.increment_reg``      ``u_bank0/hold548/X`` dlygate4sd3_1 0.467
                                                                                                                                                 ``fanout_buffer_207/X`` clkbuf_16 0.211
                                                                                                                                                 ``fanout_buffer_79/X`` buf_12 0.191
shift  ff_n40C_1v95  hold   clk_core    0.050  ``u_replay0.u_collar.bist_address_hold[6]_reg``  ``u_replay2.u_collar.bist_address_hold[6]_reg``  ``u_replay0.u_collar.bist_address_hold[6]_reg/Q`` sdfrtp_1 0.218
                                                                                                                                                 net to ``u_replay2.u_collar.bist_address_hold[6]_reg/SCD`` 0.000
bist   ss_100C_1v60  setup  clk_core    1.106  ``u_bank0/rate_mask[1]_reg``                     ``scan_out[4]``                                  ``u_bank0/rate_mask[1]_reg/Q`` sdfrtp_1 1.017
                                                                                                                                                 ``u_bank0/output495/X`` buf_2 0.727
                                                                                                                                                 ``wire6793/X`` buf_8 0.667
bist   ss_100C_1v60  hold   clk_core    0.248  ``u_arbiter.candidate_rank[6]_reg``              ``u_score0.score_value[0]_reg``                  ``u_arbiter.candidate_rank[6]_reg/Q`` sdfxtp_2 0.726
                                                                                                                                                 net to ``u_score0.score_value[0]_reg/SCD`` 0.001
bist   ff_n40C_1v95  setup  clk_core    4.297  ``u_bank0/rate_mask[1]_reg``                     ``scan_out[4]``                                  ``u_bank0/rate_mask[1]_reg/Q`` sdfrtp_1 0.352
                                                                                                                                                 ``wire6793/X`` buf_8 0.229
                                                                                                                                                 ``u_bank0/output495/X`` buf_2 0.210
bist   ff_n40C_1v95  hold   clk_core    0.050  ``u_replay0.u_collar.bist_address_hold[6]_reg``  ``u_replay2.u_collar.bist_address_hold[6]_reg``  ``u_replay0.u_collar.bist_address_hold[6]_reg/Q`` sdfrtp_1 0.218
                                                                                                                                                 net to ``u_replay2.u_collar.bist_address_hold[6]_reg/SCD`` 0.000
=====  ============  =====  ==========  =====  ===============================================  ===============================================  ================================================================


Layout of the cells (``scripts/layout_picture.py`` with ``cells=1``):

.. image:: images/042-acq_top-cells.png
