Quarteira-ACQ hand-off notes
============================

``acq_top`` is an L-shaped hard block for sky130 (sky130_fd_sc_hd) that runs at 80 MHz on
``clk_core`` and 25 MHz on ``clk_ring``. It holds four hardened channel banks (``acq_bank``, see the
integration notes), six SRAMs, one MBIST controller and four scan chains of its own. The chip places it
with the Viterbi decoder in its northeast notch, feeds its met5 supply straps from the west and east
die edges, and reaches its registers over the ring.

This page describes release 1.0 (commit 96f4292), whose top breaks the antenna rule (see Antennas
below), and build 050's top, which repairs that. Release 1.1, which adds
the lock-loss counts as an ECO of this top, has a final layout and views but is not signed off yet
(see Release 1.1 below). Every figure on
this page comes from run 042 (release 1.0) unless the text names another run; the bank is run 039's,
unchanged since. Both levels are signed off: the bank's sign-off run gave SIGNOFF
PASS (30 checks, with the release bars), and the top's gave SIGNOFF PASS with 32 checks passed
(``frozen`` and ``record`` do not apply). The top's figures come from that run's report and from the views
written from that database. Build 050's top, the same netlist with the antenna repair, also gave
SIGNOFF PASS with 32 checks; its layout, netlist and parasitics are the ones that
``views/release-1.0.sha256`` now lists, and ``views/acq_top/`` holds its views. The project's own checks pass on the same build, flat timing across both
levels among them.

Views
-----

The views that can be read as text are committed under ``views/``. The layouts, netlists and
parasitics are not committed, and ``views/release-1.0.sha256`` holds their checksums as build 050 built them.

.. list-table::
   :header-rows: 1

   * - view
     - committed
     - made by
   * - abstract
     - ``views/acq_top/acq_top.lef``
     - ``flow/views.tcl`` (``make views-acq_top``)
   * - timing, one file a corner
     - ``views/acq_top/acq_top_<corner>.lib`` at ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95
     - ``flow/views.tcl``
   * - constraints, one file a mode and corner
     - ``views/acq_top/acq_top_<mode>_<corner>.sdc`` for func, shift and bist at the three corners
     - ``scripts/handoff_sdc.tcl`` (``make handoff-sdc-acq_top``)
   * - scan chain map
     - ``views/acq_top/scan_map_acq_top.txt``
     - ``scripts/scan_map.tcl``
   * - outline and pin table
     - ``views/acq_top/pins_acq_top.rst``, also ``doc/pins_acq_top.rst``
     - ``scripts/pin_table.tcl``
   * - layout, netlist, parasitics
     - not committed: ``build/release/acq_top/6_final.gds``, ``6_final.v``, ``6_final_<corner>.spef``
     - ``make final-acq_top``

The bank's views stand under ``views/acq_bank/`` in the same way. Every view is rebuilt from the
checkout:

.. code-block:: text

   make signoff          both levels to GDS, the sign-off command on each, the project's own checks
   make release-1.0      views of both levels under build/release-1.0/
   make handoff-views HANDOFF_RELEASE=1.0
                         copies them into views/, writes the pin tables and views/release-1.0.sha256

``make handoff-views HANDOFF_BUILD=folder`` reads another build folder (for example a kept copy of a
signed-off build) instead of ``build``. Each LEF and Liberty file carries a first line from
``flow/views.tcl`` that names its database, so a rebuilt view equals the committed one. The views now
in ``views/`` were written by ``make handoff-views`` from run 042's final databases after the top's
final ECO, and the top's sign-off ``rebuilt`` check found its committed abstract and Liberty views
equal to the build's.

Release 1.1
-----------

Release 1.1 is the first functional ECO of this top: ``LOSS_COUNT<c>`` (doc/interface.rst), the loss
check's repair (doc/spec.rst, Scoring and lock) and a set of spare cells in each logic region, paid
for by removing unneeded antenna diodes and downsizing cells with setup slack to spare, inside the
frozen outline (records ``runs/044-eco1-loss-count.rst`` to ``runs/049-eco1-clock-sinks-on-leaves.rst``).
The new registers and the four loss-count clock gates hang on nine of 1.0's clock leaves
(``clkbuf_leaf_96`` to ``_129`` of ``clk_core_regs``, at most 8 new sinks each), and the ECO adds
no clock buffer. Its views are under
``views/acq_top_eco1/`` (the module is still ``acq_top``); the bank's are 1.0's. The spares are
named ``spare_<region>_<family>_<n>`` with a tie cell ``spare_<region>_tie`` whose low output holds
their inputs, are marked do-not-touch, and can be found with ``get_cells spare_*``. There are 15 a
region, not the 26 that 1% of the standard cells would give: the ECO's goal on cells added (then at
most 560) had to hold the loss counts' carried logic, 386 cells, and the functional change comes
first.

.. list-table::
   :header-rows: 1

   * - region
     - registers it serves
     - spares
   * - ``register_file``
     - ``u_regfile``, ``u_ring_node``
     - 1 ``sdfrtp_1``, 5 ``nand2_1``, 3 ``inv_1``, 3 ``o21ai_0``, 2 ``nor2_1``, 1 ``nand3_1``
   * - ``lock_control``
     - ``u_lock0`` to ``u_lock3``, ``u_arbiter``, the lock outputs
     - the same set
   * - ``score0``, ``score1``
     - ``u_score0``, ``u_score1``
     - the same set each
   * - ``replay0`` to ``replay3``
     - each replay's reader and depuncturer
     - the same set each

Area left after 1.1 (review finding E3): release 1.0 stood at 44.996% of its 45% and had no spare
cell. Build 049's final layout stands at 44.995% (the floorplan check on
``build/acq_top_eco1/6_final.odb``), 298 um2 under the 45% by the ECO's own count of cells, diodes,
taps and macros. The ECO paid for its 628 carried cells, its 128 spares and ties and the repair
after routing by removing 1.0's antenna diodes that the rule does not need at the flow's margin
(1,828 in the routing step and 1,212 more in the repair step, some of which the repair's antenna
rounds put back), and by downsizing 804 cells with setup slack to spare. A later change has that
little area and the spares; more room would come from the same two kinds of recovery, or from a
larger outline.

Outline and pins
----------------

The die is the 3,181.36 x 2,393.60 um bounding box less a northeast notch of 1,422.32 x 949.28 um,
so the notch's west edge stands at x = 1,759.04 um and its south edge at y = 1,444.32 um. Run 041's
final database has no row, cell or supply shape in the notch. The pin table at the end of this page
lists the six vertices, the six edges and every pin with its edge, layer, centre and size. It is
written from the final database by ``scripts/pin_table.tcl``.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layer, shape
     - span of the centres (um)
   * - west
     - ``sym<c>_i``, ``sym<c>_q``, ``sym<c>_valid``, carrier 0 lowest
     - met3, 1.00 x 0.30 um
     - y = 735.42 to 1,665.66
   * - notch south
     - ``vit<c>_*``, carriers 0 and 1 over the west replay column, 2 and 3 over the east one
     - met2, 0.28 x 1.00 um
     - x = 1,789.63 to 3,058.77
   * - south
     - clocks, resets, ``test_mode``, scan, ring, ``lock<c>_*``, from west to east
     - met2, 0.28 x 1.00 um
     - x = 1,540.31 to 3,153.07
   * - west and east
     - ``VDD``, ``VSS`` at the met5 strap ends
     - met5, 3.20 x 3.20 um
     - see Power

The floorplan spreads the 36 symbol pins from 20 um above the banks' north edge up to the middle of
the score SRAMs, so they moved north with the score SRAMs and now stand about 26.5 um apart. The
north edge, the notch's west edge and the east edge carry no signal pin. Signals inside the block use
met1 to met4, and met5 carries only the supply.

The abstract is a rectangle of the bounding box (``SIZE 3181.36 BY 2393.6``), because LEF describes a
block as a rectangle. Its obstructions, nwell to met5, cover the L alone, as two rectangles on each
layer: the south band (x = 0 to 3,181.36 um, y = 0 to 1,444.32 um) and the west leg above it (x = 0 to
1,759.04 um, y = 1,444.32 to 2,393.60 um). ``write_abstract_lef -bloat_occupied_layers`` obstructs
the whole box, and ``flow/views.tcl`` replaces that box with the outline's rectangles, so the notch
carries no obstruction (see Known limits).

Port budgets
------------

Budgets are the specification's and count from the mean arrival of the port's clock at the block's
own registers, not from the clock pin. The SDCs express this with ``at_mean_arrival``, which takes the
reference pin of the register nearest that mean. Minimum delays are 0 ns on every port, and every
input is driven by a ``sky130_fd_sc_hd__buf_2``.

The SDCs in ``views/`` need no file of the sign-off tool. ``scripts/handoff_sdc.tcl`` reads a mode's
SDC as sign-off does, on the final netlist and the parasitics of one corner, and writes the
constraints that the timer then holds. Each reference pin is replaced by the clock's arrival there at
that corner, so every port delay counts from the clock edge at its port and the files differ by
corner. ``make handoff-sdc-check-acq_top`` reads each file alone in OpenSTA and compares the worst
setup and hold slack, and the worst slack at every port, with those of the original SDC (1 ps
tolerance).

.. list-table::
   :header-rows: 1

   * - ports
     - dir
     - clock
     - func, bist (ns)
     - shift (ns)
     - load
   * - ``sym<c>_i``, ``sym<c>_q``, ``sym<c>_valid``
     - in
     - ``clk_core``
     - 5.6
     - 5.6
     -
   * - ``vit<c>_ready``
     - in
     - ``clk_core``
     - 4.4
     - 4.4
     -
   * - ``vit<c>_x``, ``vit<c>_y``, ``vit<c>_x_erase``, ``vit<c>_y_erase``, ``vit<c>_valid``
     - out
     - ``clk_core``
     - 4.4
     - 4.4
     - 10 fF
   * - ``lock<c>_hyp``, ``lock<c>_locked``
     - out
     - ``clk_core``
     - 6.25
     - 6.25
     - 20 fF
   * - ``ring_in_data``, ``ring_in_frame``
     - in
     - ``clk_ring``
     - 18.0
     - 18.0
     -
   * - ``ring_out_data``, ``ring_out_frame``
     - out
     - ``clk_ring``
     - 18.0
     - 18.0
     - 20 fF
   * - ``scan_in`` but bit 3, ``scan_en``, ``test_mode``
     - in
     - ``clk_core``
     - 6.25
     - 10.0
     -
   * - ``scan_in[3]``
     - in
     - ``clk_ring``
     - 6.25
     - 10.0
     -
   * - ``scan_out``
     - out
     - ``clk_core``
     - 6.25
     - 10.0
     - 20 fF
   * - ``rst_core_n``, ``rst_ring_n``
     - in
     - asynchronous
     - 12.5 maximum delay, no hold check
     - same
     -

In scan shift the functional ports keep their functional budgets against the 40 ns shift clock. The
ring node's flops start top chain 3, so ``scan_in[3]`` is timed against ``clk_ring``.

The mean arrivals that the budgets count from, in the functional mode at the sign-off corners (run 042):

.. list-table::
   :header-rows: 1

   * - clock
     - ss_100C_1v60 (ns)
     - tt_025C_1v80 (ns)
     - ff_n40C_1v95 (ns)
   * - ``clk_core``
     - 5.177
     - 2.885
     - 1.920
   * - ``clk_ring``
     - 4.992
     - 2.901
     - 1.926

In shift and bist the ``clk_core`` mean is up to 6 ps later (5.183 ns at ss). For example, a symbol
input may arrive at its pin up to about 5.177 + 5.6 = 10.78 ns after the rising edge at the
``clk_core`` pin at ss, provided the chip's own registers see the edge when ours do. A chip tree that
reaches the neighbour's registers earlier or later shifts the budget by that difference. The
sign-off limit for the port registers is 0.5 ns about the mean in func and bist. All 123 core port
registers lie within 0.380 ns of the mean at ss, the farthest being ``vit2_valid_reg`` at 5.557 ns.
The 19 ring port registers lie within 0.021 ns.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - reaches
   * - ``clk_core``
     - 12.5 ns in func and bist, 40 ns in scan shift
     - every core register, the four banks' clock pins and the six SRAMs
   * - ``clk_ring``
     - 40 ns, asynchronous to ``clk_core``
     - the ring node and its synchronizers only

Both clocks have 300 ps setup and 50 ps hold uncertainty. In scan shift the tester drives both pins with
one 40 ns waveform. The Liberty views give the insertion as each clock pin's clock tree path (run 042):

.. list-table::
   :header-rows: 1

   * - pin
     - ss_100C_1v60 (ns)
     - tt_025C_1v80 (ns)
     - ff_n40C_1v95 (ns)
   * - ``clk_core``, rise, min to max
     - 4.60 to 6.07
     - 2.56 to 3.42
     - 1.69 to 2.26
   * - ``clk_ring``, rise, min to max
     - 4.87 to 4.91
     - 2.83 to 2.86
     - 1.88 to 1.90

Each bank's clock pin is driven early by the figure that ``flow/acq_top/setup.tcl`` gives for the
bank's insertion to its port registers as the top's timer sees it (2.58 ns at ss, 0.99 ns at ff), so
that the banks' registers line up with the top's. Flat timing measures that insertion on every run
and fails when it moves 30 ps from the figure; run 042 reads 2,580 and 992 ps. The post-route ECO then
trims the top registers that talk to each bank to within 100 ps of the bank's port registers
(``flow/acq_top/clock_trim.tcl``, integration notes, section Clock). Flat timing of run 042 finds the
worst pair across each bank's boundary at 109 to 178 ps at ss and 38 to 62 ps at ff, against 250 ps.
Clock pin slew is at most 129.4 ps at tt (limit 150 ps).

``rst_core_n`` and ``rst_ring_n`` are asserted asynchronously and released through ``acq_reset_sync``
(a two-flop ``acq_sync`` that resets to 0) in their own domain. The banks take the synchronized core
reset. With ``test_mode`` at 1 each reset comes straight from its pin. What each reset does alone is
given in the specification, section Resets.

The crossings are those of the sign-off configuration. The sign-off ``crossings`` check of run 042
found all 48 crossing paths under one of them, with none unlisted:

.. list-table::
   :header-rows: 1

   * - from
     - to
     - scheme
   * - ``rst_core_n`` pin
     - ``u_core_reset_sync.u_sync``
     - reset, released through its two-flop synchronizer
   * - ``rst_ring_n`` pin
     - ``u_ring_reset_sync.u_sync``
     - reset, released through its two-flop synchronizer
   * - ``u_ring_node.request_q_reg`` (ring)
     - ``u_regfile.u_request_sync`` (core)
     - request of the four-phase handshake, two-flop ``acq_sync`` resetting to 1
   * - ``u_regfile.core_ack_q_reg`` (core)
     - ``u_ring_node.u_ack_sync`` (ring)
     - acknowledge of the handshake, two-flop ``acq_sync`` resetting to 1
   * - ``u_ring_node.ring_write_reg``, ``ring_address``, ``ring_write_data``
     - ``u_regfile.write_q_reg``, ``address_q``, ``write_data_q``
     - qualified: loaded on the ring edge that raises the request and held until the acknowledge falls;
       taken only at the core edge after the synchronized request rises, at least two core cycles after
       the request reaches the synchronizer, with the paths bounded to one core period
   * - ``u_regfile.core_read_data_q``, ``core_status_q``
     - ``u_ring_node.result_data_q``, ``result_unknown_reg``
     - qualified: stable while the acknowledge is high, taken on the synchronized acknowledge

Both directions are bounded by ``set_max_delay 12.5 -ignore_clock_latency``, one core period, with no
hold check. The synchronizer flops reset to 1, so each side takes the other as busy after its own reset
until it has seen the other's signal low.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``.

.. list-table::
   :header-rows: 1

   * - layer
     - shape
     - role
   * - met1
     - 0.48 um rails along the rows
     - standard cells
   * - met4
     - 1.6 um straps, 27.14 um pitch, north to south
     - joins the rails to met5
   * - met5
     - 3.2 um straps, 54.4 um pitch for each net, east to west over the banks and SRAMs
     - main grid, fed at the die edges

The chip must feed every met5 strap end that is a pin. There are 43 ``VDD`` and 44 ``VSS`` pins on the
west edge (y = 38.08 to 2,377.28 um) and 26 of each on the east edge below the notch (up to y =
1,425.28 um). Straps above the notch stop at the core edge beside it and are fed from the west alone.
The pin table also lists each strap's own 1.6 um wide end, which lies inside its 3.2 um pin.
The banks' met4 straps and the SRAMs' met4 ring stripes are joined to every met5 strap that crosses
them.

The sign-off IR check took ideal supplies at those 69 ``VDD`` and 70 ``VSS`` points and the workload's
power at tt. The worst static drop is 0.566% on ``VDD`` and 0.568% on ``VSS`` (10.2 mV each), both at
replay SRAM 0, against the top's 2% share of the specification's 3% (run 042). The bank has the
other 1% and drops 0.0086% (run 039).

.. list-table::
   :header-rows: 1

   * - corner
     - top cells (mW)
     - four banks (mW)
     - six SRAMs (mW)
     - total (mW)
   * - tt_025C_1v80
     - 28.0
     - 49.2
     - 83.9
     - 161.0
   * - ss_100C_1v60
     - not measured
     - not measured
     - not measured
     - not measured
   * - ff_n40C_1v95
     - not measured
     - not measured
     - not measured
     - not measured

The tt row is the sign-off ``power`` check of run 042 on the final netlist with
extracted parasitics, with the activity of the bench's ``test=workload`` run in the functional mode.
Each bank counts with the 12.29 mW of its own run. Each SRAM stands at the 10 mW estimate, which
sign-off adds to what the SRAM's typical Liberty gives on the workload (4.44 mW for a 512-word macro,
3.08 mW for a 256-word one), so the SRAM column and the IR drop are estimates. Sign-off measures power
at tt only, and no run measured it at ss or ff.

Scan
----

Scan test runs with ``test_mode`` at 1, which takes both resets straight from their pins and holds
the SRAM chip selects off. ``scan_en`` at 1 shifts, and at 0 the flops capture. Every clock gate has its
test enable on ``scan_en``, so every register shifts. The tester drives ``clk_core`` and ``clk_ring``
with the same 40 ns waveform and holds both resets high while shifting. In functional use ``scan_en``,
``test_mode`` and ``scan_in`` are held at 0.

.. list-table::
   :header-rows: 1

   * - pins
     - chains
     - flops
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - top chains 0 to 3
     - 887 each, 3,548 in all
   * - ``scan_in[4c+7:4c+4]``, ``scan_out[4c+7:4c+4]``
     - bank c chains 0 to 3
     - 519, 519, 519 and 520 in every bank

The top's pins are wired to the banks' scan ports and add no flop to the bank chains. Top chain 3
takes the 95 ring-domain flops of the ring node first, then a lockup latch (``scan_lockup_0``, a
``sky130_fd_sc_hd__dlxtn_1`` that is open while ``clk_ring`` is low), then 792 core flops. No chain ends
on a synchronizer's first stage. ``views/acq_top/scan_map_acq_top.txt`` gives every chain's shift
order, flop by flop, with its clock. A load or unload takes 887 shift cycles, the longest chain.

MBIST
-----

One controller tests all six SRAMs at 80 MHz with March C-, twice: reads on port 0 in the first pass
and on port 1 in the second, writes on port 0 in both. The SRAMs are numbered as in the interface
page's BIST map (0 to 3 the replay SRAMs, 4 and 5 the score SRAMs). A run is started and read over the
ring, with frames addressed to node 0x51:

.. list-table::
   :header-rows: 1

   * - step
     - frame
     - what it does
   * - 1
     - write ``COMMAND`` (0x05) = 0x0000_0100
     - starts the run, holds every carrier, and sets ``BIST_STATUS`` to 0x1 (running)
   * - 2
     - read ``BIST_STATUS`` (0x06) until bit 1 is set
     - bit 1 is done, bit 2 means that some macro failed
   * - 3
     - read ``BIST_CYCLES`` (0x07)
     - core cycles from the start to done
   * - 4
     - read ``BIST_RESULT<m>`` (0x20 to 0x25)
     - bit 31 failed, bit 16 the port of the first failure, bits 8:0 the first failing address

The write frame of step 1 is the 20 bytes ``01 51 05 00 01 00 00``, eight gap bytes and five more, and
the node answers with 0x01 in byte 19. A run takes 10,297 core cycles, which is the start cycle, 32
cycles for SRAM traffic to end, 2 x 10 x 512 march operations, and 24 cycles for the last compares and the release.
That is 129 us at 80 MHz, about 3,220 ring cycles or 161 frames, so a tester that polls every frame
sees done after about 160 reads. While it runs, ``CARRIER_STATUS<c>`` shows bit 4 (held),
``vit<c>_valid`` and ``lock<c>_locked`` stay low, and every carrier restarts its search when BIST ends.

A clean run ends with ``BIST_STATUS`` = 0x2 and every ``BIST_RESULT<m>`` at 0. The bench's faulted run
(``+sram_fault=u_replay:100:7 +sram_read_fault=u_collar:96:2``; the bench names macros by a part of
their path) plants two stuck-at-1 bits: bit 7 of address 100, which both ports read, in the four
replay SRAMs, and bit 2 of address 96, which only port 1 reads, in all six. In a replay SRAM the port 0
pass runs first and finds address 100, and the later port 1 failure at address 96 must leave that
result alone. A score SRAM fails on port 1 alone. The run therefore ends with ``BIST_STATUS`` = 0x6,
``BIST_RESULT0`` to ``BIST_RESULT3`` = 0x8000_0064 (port 0, first at address 100) and
``BIST_RESULT4`` and ``BIST_RESULT5`` = 0x8001_0060 (port 1, first at address 96). A controller that
took the port 1 failure as its first would report address 96 for a replay SRAM (see Mutant survivors,
survivor 98), one that lost the port bit would report 0x8000_0060 for a score SRAM, and one that
swapped a replay and a score result would show in both.

BIST and scan on the final netlists
-----------------------------------

The bench's ``test=bist`` run starts BIST over the ring in mid-traffic, checks the status while it
runs, reads ``BIST_CYCLES`` and every ``BIST_RESULT<m>``, and checks that the carriers lock again. Its
second form, ``+sram_fault=u_replay:100:7 +sram_read_fault=u_collar:96:2``, plants the two
stuck-at-1 bits in the SRAM models and expects the failing status and results above. The sign-off ``gatesim``
check runs the whole bench, both forms included, on the synthesized and the final netlist from three
random starts and from all ones, with cells and no delays. At the top the banks stay RTL, and the
bank's own run puts the bank's netlist in all four places with the rest of the top as RTL. Scan shift
is left to ``scripts/scan_shift_sim.sh``, because ``gatesim`` holds ``scan_en`` and ``test_mode`` at 0.

.. list-table::
   :header-rows: 1

   * - what
     - netlist
     - check or script
     - result (run 042)
   * - ``test=bist``, and with the planted faults
     - RTL
     - sign-off ``bench`` of both levels
     - pass, 10,297 cycles, faults read back
   * - the same two runs
     - top, synthesized and final (banks as RTL)
     - sign-off ``gatesim`` of ``acq_top``
     - pass from every start
   * - the same two runs
     - bank, synthesized and final, in all four places (top as RTL)
     - sign-off ``gatesim`` of ``acq_bank``
     - pass from every start
   * - shift through all 20 chains (4 top, 4 in each bank)
     - top and bank final netlists together, from their final databases
     - ``scripts/scan_shift_sim.sh`` in the sign-off ``faults`` check's clean run
     - SCAN PASS, 2,294 shift cycles, no wrong bit
   * - shift through the bank's 4 chains
     - bank final
     - ``make scan-sim-acq_bank SCAN_STAGE=6_final``
     - SCAN PASS, 1,560 shift cycles, no wrong bit

Each shift simulation loads zeros, a marker and 512 random bits into every chain at 40 ns and checks
that the marker comes out after exactly the chain's length.

Known limits
------------

- The SRAMs have typical (TT, 1.8 V, 25 C) models only, and every corner reads them. Their cells
  are derated by 10% early and late instead of 5%, so slack on SRAM paths, their power and the IR
  drop near them are estimates.
- The abstract's obstructions leave the notch free, but its ``SIZE`` is still the bounding box. A
  chip floorplan that keeps other cells out of a block's box must be told to let the decoder into
  the notch.
- The port delays of the stand-alone SDCs are numbers for this layout at each corner. A chip
  session that changes the derates or the clock tree does not move them, as a reference pin would,
  and they are written again from every new layout.
- Power was measured at tt only.
- The outline is sized for a layout growth of 1.45. Run 042's final top came out at 44.996% of its
  6,147,491 um2 L core (floorplan check on the final layout, target 45%), which leaves almost no room
  for growth.
- The faulted BIST run gives the four replay SRAMs one result and the two score SRAMs another, so a
  mix-up of ``BIST_RESULT<m>`` among the replay SRAMs, or between the two score SRAMs, would go
  unseen (the bench can plant each kind of fault under one name pattern only).
- No run simulated the bench with both levels' final netlists together, and no run used cell delays
  (SDF). The scan shift simulation is the only one on both final netlists.
- Only scan shift is simulated. No capture patterns were generated and no fault coverage was measured.

Antennas
--------

OpenROAD's antenna checker takes every input pin with an ``ANTENNAGATEAREA`` for a gate. The kit's
LEF gives the antenna diode ``sky130_fd_sc_hd__diode_2`` such an area as well as its diffusion, so a
level that reads the kit's LEF counts each diode on a net as a gate and passes nets that break the
rule. Release 1.0's top (run 042) has 17 such nets. The flow reads a run-time cell LEF without the
diode's gate area (``flow/platform/cell_lef.tcl``), and the top's databases and abstract carry that
model from build 050 on. An integrating level should read the same corrected LEF, or its antenna
check will pass what the layout does not.

The top's abstract states, for each signal pin, the gate and diffusion areas of the cells on its
net. Release 1.0's abstract counted the port nets' diodes as gate area too (``rst_core_n`` read
0.6822 um2 where its gates have 0.2475); build 050's abstract gives the gates alone.

The SRAMs' run-time LEF gives every input pin 0.06 um2 of gate area, since the kit's LEF gives none.
A measurement of the SRAMs' GDS found 0.6 um2 of gate on the data, address and control pins and
0.222 um2 on the clocks, with up to 114 um2 of met3 side area inside the macro on the address pins
and 50 um2 on the 512-word macro's ``clk0``. Against the 0.06 um2 the top's check allows less metal
on each of these pins than the layout can take, for any number of diodes.

Build 050's top has 2,910 antenna diodes, 2,804 of them from the routing stage's five rounds.
``check_antennas`` finds no violation on its final database, nor does a measurement of its GDS
that joins each metal to everything below it and counts the macros' own metal and transistors.

Figures and the runs that checked them
--------------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - value (run 042)
     - checked by
   * - sign-off of the top
     - SIGNOFF PASS, 32 checks
     - ``signoff run signoff/acq_top.toml``
   * - setup slack, worst mode and corner
     - +1.072 ns (func, ss)
     - sign-off ``slack``, extracted parasitics, 5% derates
   * - hold slack, worst mode and corner
     - +0.050 ns (every mode, ff)
     - sign-off ``slack``
   * - flat setup and hold across both levels
     - +0.873 ns (shift, ss) and +0.050 ns (ff)
     - ``make flat-timing``
   * - bank-boundary skew (budget 250 ps)
     - +109.2, +162.0, +178.1 and -169.6 ps at ss for banks 0 to 3, 37.6 to 62.0 ps in magnitude at
       ff (pass); the bank's insertion 2,580 ps at ss and 992 ps at ff, within 0.4 ps of the flow's figure
     - ``make flat-timing``
   * - port registers about their mean arrival at ss
     - 0.380 ns (core, limit 0.5 ns), 0.021 ns (ring)
     - sign-off ``clocks``
   * - slew at ss
     - 0.750 ns worst (limit 1 ns)
     - sign-off ``electrical``
   * - static IR drop
     - 0.568%
     - sign-off ``ir``
   * - power at tt
     - 161.0 mW
     - sign-off ``power``
   * - utilization of the L core
     - 44.996% (target 45%); build 050: 45.027%
     - floorplan check on the final layout
   * - MBIST run
     - 10,297 cycles
     - sign-off ``bench`` and ``gatesim``
   * - scan chains
     - 4 x 887 at the top, 519 to 520 in the banks
     - ``scripts/scan_map.tcl``, scan shift simulation
   * - DRC, LVS, antennas
     - 0 violations, the antennas with the kit's diode model (17 nets over the limit in the GDS);
       build 050: 0 with the corrected model
     - sign-off ``drc``, ``lvs``, ``antenna``
   * - outline and pins
     - pin table below
     - ``scripts/pin_table.tcl`` on run 042's final database

No run measured power at ss or ff, simulated with cell delays, ran capture patterns, or checked the
abstract against a chip floorplan with the decoder in the notch.

Pin table
---------

.. include:: pins_acq_top.rst
