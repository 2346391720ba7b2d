Top on the sign-off modes' SDCs with the score SRAMs in the north
=================================================================

The top was built again from synthesis with every change of the closure review at once: repair and
reports on the func, shift and bist SDCs at ss and ff (C1), synthesis without ``edfxbp`` (C6), the
``north_scores`` arrangement of run 040 (C3), and an outline for a layout growth of 1.45 (C9). The
bank is run 039's. Build at 8 threads, ``make final-acq_top views-acq_top``.

Synthesis maps no enable flop now, and both reports count every register (3,548), where run 038's
counted 3,184. The outline is 3,181.36 x 2,393.60 um (7,614,904 um2, under the 7,650,000 um2 goal)
with an L core of 6,147,491 um2.

Slack by stage and mode
-----------------------

Worst slack of each scene from the stages' own reports, in ns. The func and bist scenes share their
worst setup path until the ECO; hold at ss is not listed.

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
     - 1.164
     - 3.169
     - 1.164
     - -0.051
     - -0.051
     - -0.051
   * - global route, after repair (``5_route.rpt``)
     - 0.885
     - 3.059
     - 0.885
     - 0.062
     - 0.062
     - 0.062
   * - final, extracted (``6_final.rpt``)
     - 0.852
     - 3.134
     - 0.968
     - 0.051
     - 0.051
     - 0.051

Placement leaves hold to the clock stage, whose repair left 51 ps at ff that the routing stage
mended. Run 026 placed the top at -1.161 ns on the flow SDC, whose free ``test_mode`` reached the
banks; on the mode SDCs the placed slack is positive in every scene. The 20 delay cells that the
ECO used to put before the ring node's result registers by name are gone, and so is the ECO's own
false path on ``scan_en``: the shift scenes' hold repair covers the paths between the clocks, and
no stage needed an exception of its own.

Cells added by each stage and the growth factor:

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - cell area (um2)
     - added
   * - floorplan (scan netlist)
     - 15,298
     - 159,019
     -
   * - placement
     - 16,658
     - 185,439
     - 1,360 port and repair buffers, fanout trees, ties
   * - clock tree
     - 18,005
     - 208,224
     - 820 clock buffers, 293 hold buffers in all
   * - routing
     - 20,728
     - 228,299
     - repair on global routes, 2,211 antenna diodes
   * - ECO and final
     - 20,965
     - 230,850
     - 237 by the ECO (split buffers, repeaters, delay and repair cells)

The layout grew 1.452 times from the scan netlist (run 038: 1.439), and the final utilization
of the L core is 44.986% (floorplan check, ``FLOORPLAN_STAGE=6_final``).

Clock
-----

No clock net came out of detailed routing over twice its pins' spread plus 150 um: the ECO's detour
pass rerouted 16 signal nets and no clock net (run 038: five clock nets, among them a register tree
trunk of 2,702 um for 399 um of spread). Before the ECO's balance the banks' pins stood at most
0.188 ns early at ss (run 038: up to 0.451 ns), and the ECO added three delay cells at bank pins
(run 038: four), so the balance that the ECO strikes is a trim.

The first ECO failed sign-off twice over. Two clock split buffers got 1.29 ns of slew at ss, and two
port registers near the notch (``u_replay3.u_skid.held_valid_reg`` first) came 1.03 ns after the
clock's mean at ss (``port_skew``, limit 0.5 ns). The tree builder had hung their leaf group on a
level-4 buffer 1,577 um to the southwest, and the ECO's split had then put that group's buffer
among its loads at the end of the same long feed. The ECO now moves a split or leaf buffer whose
feed is longer than 650 um to the buffer above in the tree whose output brings its registers
nearest the free registers' mean, and puts clkbuf_16 repeaters on feeds that stay longer than 650
um (``flow/acq_top/clock_split.tcl``). Two signal pins stayed 14 ps over the slew limit after the
ECO's repair, which neither resized nor buffered their detoured net; the ECO now buffers such nets
midway and runs a third round.

The ECO that landed made these clock edits: 30 nets split with 54 buffers, 8 split and leaf buffers
moved to feeds higher in the tree, 17 repeaters, and 3 delay cells at bank pins; it buffered one
slow signal net and ran three rounds. It ran in a copy of the checkout at 121a778 with the same
inputs and 8 threads, and its outputs were put into this build with the hash stamps that ``make``
writes for those inputs; ``make final-acq_top`` then found the stage up to date. After 283b2b1,
which moved a procedure in ``flow/eco.tcl`` and an arrival update in the clock re-hang, ``make
final-acq_top`` ran the ECO again in the build itself: its ``5_1_eco.odb`` had the same sha256
(c6873721...) as before, so the final stage, the views and the sign-off results stand.

Sign-off
--------

``make views-acq_top``, ``make handoff-views`` and then ``signoff run signoff/acq_top.toml -j 8
--record`` on this build::

    SIGNOFF PASS acq_top: 32 passed; not applicable: frozen, record
    figures: synth_cells=15294 die_area_um2=7.6149e+06 cell_area_um2=2.3085e+05 wire_length_um=1.551e+06 power_mw=160.87 setup_slack_ns=0.86735 hold_slack_ns=0.050292

The bank's whole run with ``--record`` after it gave SIGNOFF PASS as well. The project's own checks
(``make own-checks SCAN_STAGE=6_final`` and the final floorplan check)::

    SCAN SIM PASS: acq_bank (4 chains, 1,560 shift cycles), acq_top (20 chains, 2,294 shift cycles)
    FOURSTATE PASS: no unknown control output after reset
    PASS acq_top utilization 44.986% of a 6147491 um2 core, target 45%, routed database
    PASS acq_bank utilization 49.426%, spread 42.9% to 49.6% by quarter
    bank port-register spread: 14.3 ps at ss, 8.0 ps at ff (PASS)

Flat timing (``build/flat_timing/summary.txt``) fails on the bank-boundary skew::

    mode   corner        setup   hold   skew0   skew1   skew2   skew3  sram_setup sram_hold
    func   ss_100C_1v60  0.896  0.239   439.8  -320.0  -554.9  -385.1   4.236     5.524
    func   ff_n40C_1v95  4.231  0.050   170.4   124.8  -197.6  -146.1   5.038     6.190
    shift  ss_100C_1v60  0.826  0.239   439.8  -320.0  -554.9  -385.1  17.986    19.274

Setup, hold and the SRAM paths pass, but every bank's worst pair is over 250 ps at ss (run 038: 92
to 213 ps). The skew is the launch edge less the capture edge, so in all four banks the bank's port
register sees its edge later than the top register that faces it: by 440 ps from bank 0's drain
port to the top's return pipe, and by 320 to 555 ps from the top's symbol and lock pipes into banks
1 to 3. The clock stage and the ECO still balance the bank pins for run 025's insertion delay (2.38
ns at ss), where run 041's bank measures 2.654 ns, which accounts for about 0.27 ns of it; the rest
is the spread of the facing top registers over the wider channel. Not mended in this run.

Worst paths
-----------

The top's sign-off paths (``python3 scripts/path_excerpt.py signoff build/signoff/acq_top``). The
worst setup of func and bist is bank 0's scan output to ``scan_out[4]``, most of it the bank's own
clock-to-output from its Liberty view; the shift mode's is the reset's bound path.

=====  ============  =====  ==========  =====  ============================================  ============================================  =============================================================
mode   corner        check  group       slack  startpoint                                    endpoint                                      costliest stages (ns)
=====  ============  =====  ==========  =====  ============================================  ============================================  =============================================================
func   ss_100C_1v60  setup  clk_core    0.867  ``u_bank0``                                   ``scan_out[4]``                               ``u_bank0/scan_out[0]`` acq_bank 4.465
                                                                                                                                           ``wire6793/X`` buf_8 0.748
                                                                                                                                           ``wire6796/X`` buf_8 0.515
func   ss_100C_1v60  hold   clk_core    0.239  ``u_arbiter.candidate_rank[6]_reg``           ``u_score0.score_value[0]_reg``               ``u_arbiter.candidate_rank[6]_reg/Q`` sdfxtp_2 0.733
                                                                                                                                           net to ``u_score0.score_value[0]_reg/SCD`` 0.001
func   ff_n40C_1v95  setup  clk_core    4.183  ``u_bank0``                                   ``scan_out[4]``                               ``u_bank0/scan_out[0]`` acq_bank 1.640
                                                                                                                                           ``wire6793/X`` buf_8 0.248
                                                                                                                                           ``output5771/X`` buf_2 0.165
func   ff_n40C_1v95  hold   clk_core    0.050  ``u_replay3.u_writer.symbol_pointer[8]_reg``  ``u_replay3.u_writer.func_addr0[6]_reg``      ``u_replay3.u_writer.symbol_pointer[8]_reg/Q`` sdfrtp_1 0.226
                                                                                                                                           ``_11576_/Y`` nor2_1 0.098
                                                                                                                                           ``_11575_/Y`` inv_1 0.080
shift  ss_100C_1v60  setup  path delay  3.115  ``rst_core_n``                                ``u_replay3.u_depuncture.pair_index[0]_reg``  ``fanout_buffer_196/X`` buf_6 0.567
                                                                                                                                           ``fanout_buffer_214/X`` buf_12 0.456
                                                                                                                                           ``wire7798/X`` buf_16 0.452
shift  ss_100C_1v60  hold   clk_core    0.239  ``u_arbiter.candidate_rank[6]_reg``           ``u_score0.score_value[0]_reg``               ``u_arbiter.candidate_rank[6]_reg/Q`` sdfxtp_2 0.733
                                                                                                                                           net to ``u_score0.score_value[0]_reg/SCD`` 0.001
shift  ff_n40C_1v95  setup  path delay  9.045  ``rst_core_n``                                ``u_replay3.u_depuncture.pair_index[0]_reg``  ``fanout_buffer_196/X`` buf_6 0.209
                                                                                                                                           ``wire7798/X`` buf_16 0.171
                                                                                                                                           ``wire6337/X`` clkbuf_16 0.163
shift  ff_n40C_1v95  hold   clk_core    0.050  ``u_replay3.u_writer.symbol_pointer[8]_reg``  ``u_replay3.u_writer.func_addr0[6]_reg``      ``u_replay3.u_writer.symbol_pointer[8]_reg/Q`` sdfrtp_1 0.226
                                                                                                                                           ``_11576_/Y`` nor2_1 0.098
                                                                                                                                           ``_11575_/Y`` inv_1 0.080
bist   ss_100C_1v60  setup  clk_core    0.872  ``u_bank0``                                   ``scan_out[4]``                               ``u_bank0/scan_out[0]`` acq_bank 4.465
                                                                                                                                           ``wire6793/X`` buf_8 0.748
                                                                                                                                           ``wire6796/X`` buf_8 0.515
bist   ss_100C_1v60  hold   clk_core    0.239  ``u_arbiter.candidate_rank[6]_reg``           ``u_score0.score_value[0]_reg``               ``u_arbiter.candidate_rank[6]_reg/Q`` sdfxtp_2 0.733
                                                                                                                                           net to ``u_score0.score_value[0]_reg/SCD`` 0.001
bist   ff_n40C_1v95  setup  clk_core    4.184  ``u_bank0``                                   ``scan_out[4]``                               ``u_bank0/scan_out[0]`` acq_bank 1.640
                                                                                                                                           ``wire6793/X`` buf_8 0.248
                                                                                                                                           ``output5771/X`` buf_2 0.165
bist   ff_n40C_1v95  hold   clk_core    0.050  ``u_replay3.u_writer.symbol_pointer[8]_reg``  ``u_replay3.u_writer.func_addr0[6]_reg``      ``u_replay3.u_writer.symbol_pointer[8]_reg/Q`` sdfrtp_1 0.226
                                                                                                                                           ``_11576_/Y`` nor2_1 0.098
                                                                                                                                           ``_11575_/Y`` inv_1 0.080
=====  ============  =====  ==========  =====  ============================================  ============================================  =============================================================


Flat timing's paths (``python3 scripts/path_excerpt.py flat build/flat_timing``):

=====  ============  =====  ==========  =====  ===================================  ===========================================  =====================================================
mode   corner        check  group       slack  startpoint                           endpoint                                     costliest stages (ns)
=====  ============  =====  ==========  =====  ===================================  ===========================================  =====================================================
func   ss_100C_1v60  setup  clk_core    0.896  ``u_bank0/rate_mask[1]_reg``         ``scan_out[4]``                              ``u_bank0/rate_mask[1]_reg/Q`` sdfrtp_1 1.017
                                                                                                                                 ``wire6793/X`` buf_8 0.748
                                                                                                                                 ``u_bank0/output495/X`` buf_2 0.723
func   ss_100C_1v60  hold   clk_core    0.239  ``u_arbiter.candidate_rank[6]_reg``  ``u_score0.score_value[0]_reg``              ``u_arbiter.candidate_rank[6]_reg/Q`` sdfxtp_2 0.733
                                                                                                                                 net to ``u_score0.score_value[0]_reg/SCD`` 0.001
func   ff_n40C_1v95  setup  clk_core    4.231  ``u_bank0/rate_mask[1]_reg``         ``scan_out[4]``                              ``u_bank0/rate_mask[1]_reg/Q`` sdfrtp_1 0.352
                                                                                                                                 ``wire6793/X`` buf_8 0.248
                                                                                                                                 ``u_bank0/output495/X`` buf_2 0.208
func   ff_n40C_1v95  hold   clk_core    0.050  ``u_bank3/drain_count[5]_reg``       ``u_drain_return_pipe3.stage[33]_reg``       ``u_bank3/drain_count[5]_reg/Q`` sdfrtp_1 0.190
                                                                                                                                 ``u_bank3/output479/X`` buf_2 0.117
                                                                                                                                 net to ``u_drain_return_pipe3.stage[33]_reg/D`` 0.002
shift  ss_100C_1v60  setup  path delay  0.826  ``rst_core_n``                       ``u_bank0/g_slot[10].u_slot.count[2]_reg``   ``u_bank0/hold548/X`` dlygate4sd3_1 1.359
                                                                                                                                 ``fanout_buffer_207/X`` clkbuf_16 0.589
                                                                                                                                 ``fanout_buffer_79/X`` buf_12 0.538
shift  ss_100C_1v60  hold   clk_core    0.239  ``u_arbiter.candidate_rank[6]_reg``  ``u_score0.score_value[0]_reg``              ``u_arbiter.candidate_rank[6]_reg/Q`` sdfxtp_2 0.733
                                                                                                                                 net to ``u_score0.score_value[0]_reg/SCD`` 0.001
shift  ff_n40C_1v95  setup  path delay  8.258  ``rst_core_n``                       ``u_bank0/g_slot[14].u_slot.increment_reg``  ``u_bank0/hold548/X`` dlygate4sd3_1 0.482
                                                                                                                                 ``fanout_buffer_207/X`` clkbuf_16 0.228
                                                                                                                                 ``fanout_buffer_79/X`` buf_12 0.179
shift  ff_n40C_1v95  hold   clk_core    0.050  ``u_bank3/drain_count[5]_reg``       ``u_drain_return_pipe3.stage[33]_reg``       ``u_bank3/drain_count[5]_reg/Q`` sdfrtp_1 0.190
                                                                                                                                 ``u_bank3/output479/X`` buf_2 0.117
                                                                                                                                 net to ``u_drain_return_pipe3.stage[33]_reg/D`` 0.002
bist   ss_100C_1v60  setup  clk_core    0.900  ``u_bank0/rate_mask[1]_reg``         ``scan_out[4]``                              ``u_bank0/rate_mask[1]_reg/Q`` sdfrtp_1 1.017
                                                                                                                                 ``wire6793/X`` buf_8 0.748
                                                                                                                                 ``u_bank0/output495/X`` buf_2 0.723
bist   ss_100C_1v60  hold   clk_core    0.239  ``u_arbiter.candidate_rank[6]_reg``  ``u_score0.score_value[0]_reg``              ``u_arbiter.candidate_rank[6]_reg/Q`` sdfxtp_2 0.733
                                                                                                                                 net to ``u_score0.score_value[0]_reg/SCD`` 0.001
bist   ff_n40C_1v95  setup  clk_core    4.232  ``u_bank0/rate_mask[1]_reg``         ``scan_out[4]``                              ``u_bank0/rate_mask[1]_reg/Q`` sdfrtp_1 0.352
                                                                                                                                 ``wire6793/X`` buf_8 0.248
                                                                                                                                 ``u_bank0/output495/X`` buf_2 0.208
bist   ff_n40C_1v95  hold   clk_core    0.050  ``u_bank3/drain_count[5]_reg``       ``u_drain_return_pipe3.stage[33]_reg``       ``u_bank3/drain_count[5]_reg/Q`` sdfrtp_1 0.190
                                                                                                                                 ``u_bank3/output479/X`` buf_2 0.117
                                                                                                                                 net to ``u_drain_return_pipe3.stage[33]_reg/D`` 0.002
=====  ============  =====  ==========  =====  ===================================  ===========================================  =====================================================

What was not run: the clean-checkout ``make signoff`` and ``make release`` at the landed commit.
