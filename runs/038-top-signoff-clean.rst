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
The floorplan check now holds utilization to the target itself and can read a final layout. Run on
this build's final databases (``FLOORPLAN_STAGE=6_final``), it fails the top at 45.005% and passes the
bank at 49.038%.

Worst paths
-----------

The tables give the worst setup and hold path of every mode and corner, as the sign-off command and
the flat run reported them on this build. They were made afterwards from the build's reports by
``scripts/path_excerpt.py``::

    python3 scripts/path_excerpt.py signoff build/signoff/acq_bank
    python3 scripts/path_excerpt.py signoff build/signoff/acq_top
    python3 scripts/path_excerpt.py flat build/flat_timing

The script reads the ``setup.rpt`` and ``hold.rpt`` of each mode and corner, and stops with an error
when a report is missing, a path line can't be parsed, or the worst slack differs from the tool's
own figure (``sta.tsv`` in sign-off, ``summary.txt`` in the flat run). Only the data path is costed,
from the startpoint's clock pin on. The reports leave out input pins, so a cell's delay includes the
wire into it, and "net to" is the last wire into the endpoint.

The bank's worst setup is the recovery path from ``rst_core_n`` in both modes, and its largest stage
is a delay cell that hold repair put on the reset tree (``hold532``, 1.614 ns at ss). Its worst hold
is the removal check on the same tree.

=====  ============  =====  ============  ======  ==============  ==================================  ===================================
mode   corner        check  group         slack   startpoint      endpoint                            costliest stages (ns)
=====  ============  =====  ============  ======  ==============  ==================================  ===================================
func   ss_100C_1v60  setup  asynchronous  3.026   ``rst_core_n``  ``g_slot[73].u_slot.count[7]_reg``  ``hold532/X`` dlygate4sd3_1 1.614
                                                                                                      ``fanout_buffer_449/X`` buf_8 0.577
                                                                                                      ``fanout_buffer_439/X`` buf_4 0.455
func   ss_100C_1v60  hold   asynchronous  0.303   ``rst_core_n``  ``g_slot[29].u_slot.count[2]_reg``  ``fanout_buffer_448/X`` buf_8 0.403
                                                                                                      ``fanout_buffer_418/X`` buf_4 0.380
                                                                                                      ``wire465/X`` buf_8 0.379
func   tt_025C_1v80  setup  asynchronous  4.388   ``rst_core_n``  ``g_slot[73].u_slot.count[7]_reg``  ``hold532/X`` dlygate4sd3_1 0.851
                                                                                                      ``fanout_buffer_449/X`` buf_8 0.284
                                                                                                      ``fanout_buffer_439/X`` buf_4 0.246
func   tt_025C_1v80  hold   asynchronous  0.160   ``rst_core_n``  ``g_slot[29].u_slot.count[2]_reg``  ``fanout_buffer_448/X`` buf_8 0.218
                                                                                                      ``fanout_buffer_418/X`` buf_4 0.203
                                                                                                      ``wire465/X`` buf_8 0.195
func   ff_n40C_1v95  setup  asynchronous  4.902   ``rst_core_n``  ``g_slot[73].u_slot.count[7]_reg``  ``hold532/X`` dlygate4sd3_1 0.582
                                                                                                      ``fanout_buffer_449/X`` buf_8 0.168
                                                                                                      ``fanout_buffer_439/X`` buf_4 0.158
func   ff_n40C_1v95  hold   asynchronous  0.094   ``rst_core_n``  ``g_slot[29].u_slot.count[2]_reg``  ``fanout_buffer_448/X`` buf_8 0.143
                                                                                                      ``fanout_buffer_418/X`` buf_4 0.131
                                                                                                      ``wire465/X`` buf_8 0.119
shift  ss_100C_1v60  setup  asynchronous  16.776  ``rst_core_n``  ``g_slot[73].u_slot.count[7]_reg``  ``hold532/X`` dlygate4sd3_1 1.614
                                                                                                      ``fanout_buffer_449/X`` buf_8 0.577
                                                                                                      ``fanout_buffer_439/X`` buf_4 0.455
shift  ss_100C_1v60  hold   asynchronous  0.303   ``rst_core_n``  ``g_slot[29].u_slot.count[2]_reg``  ``fanout_buffer_448/X`` buf_8 0.403
                                                                                                      ``fanout_buffer_418/X`` buf_4 0.380
                                                                                                      ``wire465/X`` buf_8 0.379
shift  tt_025C_1v80  setup  asynchronous  18.138  ``rst_core_n``  ``g_slot[73].u_slot.count[7]_reg``  ``hold532/X`` dlygate4sd3_1 0.851
                                                                                                      ``fanout_buffer_449/X`` buf_8 0.284
                                                                                                      ``fanout_buffer_439/X`` buf_4 0.246
shift  tt_025C_1v80  hold   asynchronous  0.160   ``rst_core_n``  ``g_slot[29].u_slot.count[2]_reg``  ``fanout_buffer_448/X`` buf_8 0.218
                                                                                                      ``fanout_buffer_418/X`` buf_4 0.203
                                                                                                      ``wire465/X`` buf_8 0.195
shift  ff_n40C_1v95  setup  asynchronous  18.652  ``rst_core_n``  ``g_slot[73].u_slot.count[7]_reg``  ``hold532/X`` dlygate4sd3_1 0.582
                                                                                                      ``fanout_buffer_449/X`` buf_8 0.168
                                                                                                      ``fanout_buffer_439/X`` buf_4 0.158
shift  ff_n40C_1v95  hold   asynchronous  0.094   ``rst_core_n``  ``g_slot[29].u_slot.count[2]_reg``  ``fanout_buffer_448/X`` buf_8 0.143
                                                                                                      ``fanout_buffer_418/X`` buf_4 0.131
                                                                                                      ``wire465/X`` buf_8 0.119
=====  ============  =====  ============  ======  ==============  ==================================  ===================================

At the top, the worst setup in func and bist starts at bank 0's chain output and ends on
``scan_out[4]``. Its largest stage is the bank's own clock-to-output (4.005 ns at ss), which comes
from the bank's Liberty model, so the top's func and bist setup rows are estimates. The path then
crosses the die through eight repeaters and the output buffer. In shift the worst setup is the
``set_max_delay`` path of ``rst_core_n``. The worst hold paths are scan hops from a flop's Q to the
next flop's SCD, except in shift at ff, where the path into the ring node's acknowledge synchronizer
sets the 0.024 ns.

=====  ============  =====  ==========  =====  ==============================================  ===============================================  ================================================================
mode   corner        check  group       slack  startpoint                                      endpoint                                         costliest stages (ns)
=====  ============  =====  ==========  =====  ==============================================  ===============================================  ================================================================
func   ss_100C_1v60  setup  clk_core    1.131  ``u_bank0``                                     ``scan_out[4]``                                  ``u_bank0/scan_out[0]`` acq_bank 4.005
                                                                                                                                                ``wire7046/X`` buf_8 0.616
                                                                                                                                                ``wire7050/X`` buf_8 0.380
func   ss_100C_1v60  hold   clk_core    0.397  ``u_replay2.u_depuncture.pair_index[2]_reg``    ``u_replay2.u_depuncture.y_negate_reg``          ``u_replay2.u_depuncture.pair_index[2]_reg/Q`` sdfrtp_2 0.879
                                                                                                                                                net to ``u_replay2.u_depuncture.y_negate_reg/SCD`` 0.007
func   tt_025C_1v80  setup  clk_core    3.307  ``u_bank0``                                     ``scan_out[4]``                                  ``u_bank0/scan_out[0]`` acq_bank 2.209
                                                                                                                                                ``wire7046/X`` buf_8 0.341
                                                                                                                                                ``wire7050/X`` buf_8 0.217
func   tt_025C_1v80  hold   clk_core    0.141  ``u_replay1.u_reader.slot1_word[4]_reg``        ``u_replay1.u_depuncture.position[0]_reg``       ``u_replay1.u_reader.slot1_word[4]_reg/Q`` sdfxtp_1 0.340
                                                                                                                                                net to ``u_replay1.u_depuncture.position[0]_reg/SCD`` 0.001
func   ff_n40C_1v95  setup  clk_core    4.258  ``u_bank0``                                     ``scan_out[4]``                                  ``u_bank0/scan_out[0]`` acq_bank 1.464
                                                                                                                                                ``wire7046/X`` buf_8 0.204
                                                                                                                                                ``wire7050/X`` buf_8 0.145
func   ff_n40C_1v95  hold   clk_core    0.049  ``u_replay2.u_reader.fetch_pointer[1]_reg``     ``u_replay2.u_reader.func_csb1_reg``             ``u_replay2.u_reader.fetch_pointer[1]_reg/Q`` sdfrtp_1 0.250
                                                                                                                                                net to ``u_replay2.u_reader.func_csb1_reg/SCD`` 0.001
shift  ss_100C_1v60  setup  path delay  2.744  ``rst_core_n``                                  ``u_symbol_replay_pipe1.stage[7]_reg``           ``fanout_buffer_67/X`` buf_4 0.711
                                                                                                                                                ``fanout_buffer_175/X`` buf_16 0.584
                                                                                                                                                ``wire8003/X`` buf_16 0.500
shift  ss_100C_1v60  hold   clk_core    0.278  ``u_replay3.u_collar.mismatch_address[5]_reg``  ``u_replay3.u_collar.bist_address_hold[6]_reg``  ``u_replay3.u_collar.mismatch_address[5]_reg/Q`` sdfrtp_1 0.779
                                                                                                                                                net to ``u_replay3.u_collar.bist_address_hold[6]_reg/SCD`` 0.001
shift  tt_025C_1v80  setup  path delay  7.095  ``rst_core_n``                                  ``u_symbol_replay_pipe1.stage[7]_reg``           ``fanout_buffer_67/X`` buf_4 0.391
                                                                                                                                                ``fanout_buffer_175/X`` buf_16 0.332
                                                                                                                                                ``wire8003/X`` buf_16 0.288
shift  tt_025C_1v80  hold   clk_core    0.093  ``u_replay3.u_collar.mismatch_address[5]_reg``  ``u_replay3.u_collar.bist_address_hold[6]_reg``  ``u_replay3.u_collar.mismatch_address[5]_reg/Q`` sdfrtp_1 0.401
                                                                                                                                                net to ``u_replay3.u_collar.bist_address_hold[6]_reg/SCD`` 0.001
shift  ff_n40C_1v95  setup  path delay  8.933  ``rst_core_n``                                  ``u_symbol_replay_pipe1.stage[7]_reg``           ``fanout_buffer_67/X`` buf_4 0.252
                                                                                                                                                ``fanout_buffer_175/X`` buf_16 0.211
                                                                                                                                                ``wire8003/X`` buf_16 0.185
shift  ff_n40C_1v95  hold   clk_ring    0.024  ``u_regfile.core_ack_q_reg``                    ``u_ring_node.u_ack_sync.first_stage_reg``       ``u_regfile.core_ack_q_reg/Q`` sdfrtp_1 0.275
                                                                                                                                                net to ``u_ring_node.u_ack_sync.first_stage_reg/D`` 0.001
bist   ss_100C_1v60  setup  clk_core    1.138  ``u_bank0``                                     ``scan_out[4]``                                  ``u_bank0/scan_out[0]`` acq_bank 4.005
                                                                                                                                                ``wire7046/X`` buf_8 0.616
                                                                                                                                                ``wire7050/X`` buf_8 0.380
bist   ss_100C_1v60  hold   clk_core    0.278  ``u_replay3.u_collar.mismatch_address[5]_reg``  ``u_replay3.u_collar.bist_address_hold[6]_reg``  ``u_replay3.u_collar.mismatch_address[5]_reg/Q`` sdfrtp_1 0.779
                                                                                                                                                net to ``u_replay3.u_collar.bist_address_hold[6]_reg/SCD`` 0.001
bist   tt_025C_1v80  setup  clk_core    3.310  ``u_bank0``                                     ``scan_out[4]``                                  ``u_bank0/scan_out[0]`` acq_bank 2.209
                                                                                                                                                ``wire7046/X`` buf_8 0.341
                                                                                                                                                ``wire7050/X`` buf_8 0.217
bist   tt_025C_1v80  hold   clk_core    0.093  ``u_replay3.u_collar.mismatch_address[5]_reg``  ``u_replay3.u_collar.bist_address_hold[6]_reg``  ``u_replay3.u_collar.mismatch_address[5]_reg/Q`` sdfrtp_1 0.401
                                                                                                                                                net to ``u_replay3.u_collar.bist_address_hold[6]_reg/SCD`` 0.001
bist   ff_n40C_1v95  setup  clk_core    4.260  ``u_bank0``                                     ``scan_out[4]``                                  ``u_bank0/scan_out[0]`` acq_bank 1.464
                                                                                                                                                ``wire7046/X`` buf_8 0.204
                                                                                                                                                ``wire7050/X`` buf_8 0.145
bist   ff_n40C_1v95  hold   clk_core    0.049  ``u_replay2.u_reader.fetch_pointer[1]_reg``     ``u_replay2.u_reader.func_csb1_reg``             ``u_replay2.u_reader.fetch_pointer[1]_reg/Q`` sdfrtp_1 0.250
                                                                                                                                                net to ``u_replay2.u_reader.func_csb1_reg/SCD`` 0.001
=====  ============  =====  ==========  =====  ==============================================  ===============================================  ================================================================

Flat timing times the same scan-out path through the bank's netlist at 1.159 ns at ss, 28 ps better
than the model gave. Shift's worst setup at ss is the reset's ``set_max_delay`` path into bank 0, through
the same delay cell as in the bank's own table.

=====  ============  =====  ==========  =====  ==============================================  ===============================================  ================================================================
mode   corner        check  group       slack  startpoint                                      endpoint                                         costliest stages (ns)
=====  ============  =====  ==========  =====  ==============================================  ===============================================  ================================================================
func   ss_100C_1v60  setup  clk_core    1.159  ``u_bank0/rate_mask[3]_reg``                    ``scan_out[4]``                                  ``u_bank0/rate_mask[3]_reg/Q`` sdfrtp_1 0.994
                                                                                                                                                ``wire7046/X`` buf_8 0.616
                                                                                                                                                ``u_bank0/output431/X`` buf_2 0.549
func   ss_100C_1v60  hold   clk_core    0.397  ``u_replay2.u_depuncture.pair_index[2]_reg``    ``u_replay2.u_depuncture.y_negate_reg``          ``u_replay2.u_depuncture.pair_index[2]_reg/Q`` sdfrtp_2 0.879
                                                                                                                                                net to ``u_replay2.u_depuncture.y_negate_reg/SCD`` 0.007
func   ff_n40C_1v95  setup  clk_core    4.296  ``u_bank0/rate_mask[3]_reg``                    ``scan_out[4]``                                  ``u_bank0/rate_mask[3]_reg/Q`` sdfrtp_1 0.338
                                                                                                                                                ``wire7046/X`` buf_8 0.204
                                                                                                                                                ``u_bank0/output431/X`` buf_2 0.157
func   ff_n40C_1v95  hold   clk_core    0.049  ``u_replay2.u_reader.fetch_pointer[1]_reg``     ``u_replay2.u_reader.func_csb1_reg``             ``u_replay2.u_reader.fetch_pointer[1]_reg/Q`` sdfrtp_1 0.250
                                                                                                                                                net to ``u_replay2.u_reader.func_csb1_reg/SCD`` 0.001
shift  ss_100C_1v60  setup  path delay  1.681  ``rst_core_n``                                  ``u_bank0/g_slot[73].u_slot.count[7]_reg``       ``u_bank0/hold532/X`` dlygate4sd3_1 1.684
                                                                                                                                                ``fanout_buffer_175/X`` buf_16 0.584
                                                                                                                                                ``u_bank0/fanout_buffer_449/X`` buf_8 0.577
shift  ss_100C_1v60  hold   clk_core    0.278  ``u_replay3.u_collar.mismatch_address[5]_reg``  ``u_replay3.u_collar.bist_address_hold[6]_reg``  ``u_replay3.u_collar.mismatch_address[5]_reg/Q`` sdfrtp_1 0.779
                                                                                                                                                net to ``u_replay3.u_collar.bist_address_hold[6]_reg/SCD`` 0.001
shift  ff_n40C_1v95  setup  path delay  8.577  ``rst_core_n``                                  ``u_bank0/g_slot[73].u_slot.count[7]_reg``       ``u_bank0/hold532/X`` dlygate4sd3_1 0.619
                                                                                                                                                ``fanout_buffer_175/X`` buf_16 0.211
                                                                                                                                                ``wire8003/X`` buf_16 0.185
shift  ff_n40C_1v95  hold   clk_ring    0.024  ``u_regfile.core_ack_q_reg``                    ``u_ring_node.u_ack_sync.first_stage_reg``       ``u_regfile.core_ack_q_reg/Q`` sdfrtp_1 0.275
                                                                                                                                                net to ``u_ring_node.u_ack_sync.first_stage_reg/D`` 0.001
bist   ss_100C_1v60  setup  clk_core    1.166  ``u_bank0/rate_mask[3]_reg``                    ``scan_out[4]``                                  ``u_bank0/rate_mask[3]_reg/Q`` sdfrtp_1 0.994
                                                                                                                                                ``wire7046/X`` buf_8 0.616
                                                                                                                                                ``u_bank0/output431/X`` buf_2 0.549
bist   ss_100C_1v60  hold   clk_core    0.278  ``u_replay3.u_collar.mismatch_address[5]_reg``  ``u_replay3.u_collar.bist_address_hold[6]_reg``  ``u_replay3.u_collar.mismatch_address[5]_reg/Q`` sdfrtp_1 0.779
                                                                                                                                                net to ``u_replay3.u_collar.bist_address_hold[6]_reg/SCD`` 0.001
bist   ff_n40C_1v95  setup  clk_core    4.298  ``u_bank0/rate_mask[3]_reg``                    ``scan_out[4]``                                  ``u_bank0/rate_mask[3]_reg/Q`` sdfrtp_1 0.338
                                                                                                                                                ``wire7046/X`` buf_8 0.204
                                                                                                                                                ``u_bank0/output431/X`` buf_2 0.157
bist   ff_n40C_1v95  hold   clk_core    0.049  ``u_replay2.u_reader.fetch_pointer[1]_reg``     ``u_replay2.u_reader.func_csb1_reg``             ``u_replay2.u_reader.fetch_pointer[1]_reg/Q`` sdfrtp_1 0.250
                                                                                                                                                net to ``u_replay2.u_reader.func_csb1_reg/SCD`` 0.001
=====  ============  =====  ==========  =====  ==============================================  ===============================================  ================================================================

No stage of these worst paths is an SRAM.
