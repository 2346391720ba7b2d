Quarteira-ACQ specification
===========================

Quarteira-ACQ finds the code rate, puncture alignment and carrier phase of four satellite carriers from
their hard decisions alone. Each carrier's symbols feed a channel bank that counts parity-check
violations for every hypothesis over 512-symbol windows. The top level scores the last three windows of
each hypothesis, locks a carrier to the clear winner, and then replays that carrier's buffered symbols,
de-rotated and depunctured, to the neighbouring Viterbi decoder at one pair per cycle. The block runs at
80 MHz in sky130 (sky130_fd_sc_hd, ss, 1.60 V, 100 C). It is an L-shaped top level, ``acq_top``, with
four hardened channel banks, ``acq_bank``, and six SRAMs.

The ports, registers, ring frame and BIST map are in the interface page. This page describes how the
block works.

Code and hypotheses
-------------------

The mother code is the DVB-S K=7 convolutional code with generators 171 (X) and 133 (Y) in octal. The
five rates use the DVB-S puncture patterns (ETSI EN 300 421, section 4.4.3, Table 2):

.. list-table::
   :header-rows: 1

   * - rate
     - X
     - Y
     - serial order in a period
     - period n (coded bits)
   * - 1/2
     - 1
     - 1
     - X1 Y1
     - 2
   * - 2/3
     - 10
     - 11
     - X1 Y1 Y2
     - 3
   * - 3/4
     - 101
     - 110
     - X1 Y1 Y2 X3
     - 4
   * - 5/6
     - 10101
     - 11010
     - X1 Y1 Y2 X3 Y4 X5
     - 6
   * - 7/8
     - 1000101
     - 1111010
     - X1 Y1 Y2 Y3 Y4 X5 Y6 X7
     - 8

The kept bits form one serial stream, mapped alternately to I and Q: serial bit s goes to symbol s/2,
on I when s is even. Coded bit 0 is sent positive, so the hard decision is the sign bit.

Every valid symbol gets a period counter value m, the number of valid symbols since the last restart
before it, modulo 12. Its I bit has serial index 2m and its Q bit 2m + 1 within a 24-bit cycle, and 24 is
a multiple of every period. The counter runs freely across windows and is cleared only by a restart. We
cannot take the period phase from the window counter, because 512 symbols are not a whole number of rate
2/3 or 5/6 periods (review finding R3).

A stream of period n can start at n alignments. Alignment a puts a period start at every serial index
equal to a modulo n. With 2 + 3 + 4 + 6 + 8 alignments we have 23 offsets:

.. list-table::
   :header-rows: 1

   * - rate
     - offsets
   * - 1/2
     - 0, 1
   * - 2/3
     - 2 to 4
   * - 3/4
     - 5 to 8
   * - 5/6
     - 9 to 14
   * - 7/8
     - 15 to 22

Both generators have odd weight, so every parity check has even weight and a 180 degree rotation leaves
every syndrome unchanged. Four phase hypotheses remain. Each is the de-rotation applied to a received
symbol (I, Q):

.. list-table::
   :header-rows: 1

   * - phase
     - de-rotation
     - hard bits
     - channel it undoes
   * - 0
     - (I, Q)
     - (bI, bQ)
     - 0 or 180 degrees
   * - 1
     - (Q, -I)
     - (bQ, not bI)
     - 90 or 270 degrees
   * - 2
     - (I, -Q)
     - (bI, not bQ)
     - conjugation
   * - 3
     - (Q, I)
     - (bQ, bI)
     - conjugation and 90 degrees

Negating -8 gives +7. The hypothesis index is ``phase * 23 + offset``, 0 to 91.

Parity checks
~~~~~~~~~~~~~

Each punctured rate (n-1)/n code has one parity check per period. The reference model
(``model/acq_model.py``) finds the shortest check of each rate by a GF(2) search and proves it on encoded
streams at every alignment. The generator ``model/gen_taps.py`` writes the checks into
``rtl/acq_taps_pkg.sv`` and into the table below.

.. include:: checks.rst

A check ends in a symbol when its last serial bit is that symbol's I bit or its Q bit. Each rate has
two tap sets over the history, for a check that ends on the I bit and for one that ends on the Q bit of
the newest symbol. At even n an alignment always ends on the same rail, but the rate 2/3 period is 1.5
symbols, so its checks end alternately on I and Q and a rate 2/3 slot uses both sets in turn (review
finding R2).

At rate 5/6 each rail carries an even number of taps, so inverting one rail does not change any
syndrome. Phases p and p + 2 are then twins with identical counts, 12 pairs in all (review finding R1).
No other rate has twins. The arbiter treats each pair as one candidate, the member with phase 0 or 1.

Channel bank
------------

A bank takes the carrier's hard decisions straight into its input flops and shifts them into a history
of the newest symbols, with h[0] the newest. The history is cleared at reset and at a restart, so a
check that reaches back before a restart reads zeros.

All offsets of one rate use the same two tap sets, and phases 0 and 2 (or 1 and 3) differ only by a
constant inversion. The bank therefore forms 20 syndromes per symbol (five rates, two tap sets, rails
straight or swapped), and each of the ``HYP_SLOTS`` slots selects its own and counts it. The parity of
each check's older taps is computed from the history before it shifts and registered with the shift,
so only the newest symbol's taps remain for the next stage. This keeps the 92-way fanout off the history
flops and splits the XOR trees without an extra pipeline stage.

For a valid symbol with counter value m, a slot of offset o counts when m is in the offset's end-on-I or
end-on-Q set, using the matching tap set, inverted by its phase's constant (the number of taps on the
inverted rail, modulo 2). Each slot has a 10-bit violation counter.

A 9-bit window counter counts valid symbols. On a window's last symbol every counter, including that
symbol's check, is copied into its snapshot register and restarts from 0, so counting never stops.
Slots of a rate masked by ``ctl_rate_mask`` do not count, and their snapshots are 0. Their slot groups
are clock gated off.

The top pulls the snapshot one count at a time over the drain port, in slot order, with the fixed
latency given in the interface page. A window end while the previous snapshot is still pending sets the
sticky overrun flag and replaces the snapshot. At 512 or more cycles a window and at most 184 drain
cycles that only happens after a design fault.

With ``HYP_SLOTS`` below 92, slot s serves hypothesis d * ``HYP_SLOTS`` + s in dwell d, a dwell is
three windows, and a carrier takes ceil(92 / ``HYP_SLOTS``) dwells. Slots whose hypothesis would be 92
or more are not drained. ``HYP_SLOTS`` is set in ``acq_pkg`` for both levels and may lie from 46 to 92.

Scoring and lock
----------------

Two score engines each serve two carriers and one 256 x 32 SRAM: engine 0 (score A) carriers 0 and 1,
engine 1 (score B) carriers 2 and 3. A score word at address ``carrier_local * 128 + hypothesis`` holds
the last three window counts of one hypothesis in bits 29:0, newest in 9:0.

For each count the engine reads the old word on port 1, shifts the new count in and writes the word back
on port 0. The SRAMs are never cleared, so each carrier's valid windows since its last restart (0 to 3,
counted per dwell) are kept in flops. Fields older than that count are taken as zero (review finding R4).
The engine then sends the arbiter the hypothesis, its window count times scale2, and its three-window
score, scale2 times the sum of the valid fields. scale2 is 2, 3, 4, 6 and 8 for rates 1/2 to 7/8, twice
the 1, 3/2, 2, 3, 4 that puts 512, 341, 256, 171 and 128 checks on one scale.

When both carriers of an engine have a window pending, the engine alternates requests between them.
After a restart the engine ignores that carrier's ``drain_pending`` and responses for 16 cycles, longer
than the round trip, so a stale pending flag cannot start a drain of a snapshot that no longer exists.

The arbiter keeps, per carrier, the best and the second-best three-window score of the current drain,
skipping masked rates and the phase 2 and 3 twins at rate 5/6. Ties go to the lower index. At the
carrier's last count of a window that completes three valid windows of the current dwell, it decides
among that dwell's hypotheses. With one dwell (``HYP_SLOTS`` of 92) that is every window from the
third on. Decisions and window results that arrive within 16 cycles of a restart belong to the
previous search and are ignored. The carrier locks
when the best score is at most ``LOCK_THRESHOLD`` and the second best is at least ``LOCK_MARGIN`` above
it.

Lock control keeps each carrier in SEARCH, LOCKED or HELD. On a lock it starts the replay and raises
``lock<c>_locked``. While LOCKED, the locked hypothesis's scaled window count is checked at every window,
and ``LOSS_WINDOWS`` consecutive windows above ``LOSS_THRESHOLD`` return the carrier to SEARCH with a
restart. A restart command does the same. Only a window whose drain holds the locked hypothesis is
checked. With ``HYP_SLOTS`` below 92 a window of the other dwell neither counts as bad nor ends a run of
bad windows. A twin swap applies to the checks from the next window's drain on. HELD is the state
during BIST.

From release 1.1 the register file counts each carrier's losses of lock in ``LOSS_COUNT<c>``. Only a
return from LOCKED to SEARCH after ``LOSS_WINDOWS`` bad windows counts. A restart command, a twin swap,
a BIST hold and a replay overflow do not. The count holds at 255, and a write to its address or the core
reset clears it. A loss in the same cycle as the clearing write is counted after the clear, so the count
reads 1, and a loss that meets a restart command is counted. A loss that meets a BIST hold is not,
because the carrier goes to HELD. Each count has its own clock gate, enabled by the clear or the
carrier's loss, in the same cell and scan-enable wiring as the rest of the top.

A restart stops the replay, clears the bank (through its ``ctl_restart``), the replay writer's pointers,
the carrier's valid windows and the sticky flags. The restart travels beside the symbols, through the same
pipeline stages, from the symbol input to both the bank and the replay writer, so both clear their period
counters at the same symbol. A restart that arrives with a window's last symbol wins, and that window's
snapshot is not taken.

Replay
------

Each carrier has one 512 x 32 SRAM that holds 2,048 symbols, one byte each (I in bits 3:0, Q in 7:4), as
a ring. The writer stores every valid symbol with a byte write on port 0. It keeps a 12-bit symbol pointer,
11 address bits and a wrap bit. When the last symbol of a window is written it records the next window's
start pointer and its period counter value, and at a restart it records pointer 0 with counter 0. It keeps
the four newest records.

On a lock the reader starts at the record three before the newest, which is the first symbol of the
oldest window of the deciding three. It skips serial bits up to the first period start of the locked
alignment, then depunctures period by period, one pair per cycle. The reader fetches a 32-bit word only
once all four of its symbols were written in earlier cycles, captures the read data straight into a
register, and keeps two words ahead. A skid buffer of two entries at the output lets ``vit<c>_ready`` go
only into registers.

At one pair per cycle the reader takes 1, 3/4, 2/3, 3/5 and 4/7 symbols per cycle at rates 1/2 to 7/8.
The highest sustained input rates are therefore 80, 60, 53.3, 48 and 45.7 Msym/s. A lock leaves 1,536
symbols to replay plus at most 256 that arrive during the decision, so 256 of the 2,048 are spare. At
80 Msym/s and rate 1/2, those 256 symbols are the whole allowance for ``vit<c>_ready`` held low (review
finding R8).

The reader's fetch pointer is the first symbol not yet in its prefetch registers. When a symbol is
written while the write pointer is 2,048 or more ahead of the fetch pointer, the write replaces an
unfetched symbol. The reader then drops its prefetch, restarts at the newest record, sets the sticky
overflow flag and keeps the lock. Pairs already formed, at most three (the depuncturer's pair register
and the two skid entries), still leave.

Ring node and registers
-----------------------

The ring node runs on ``clk_ring`` and forwards every byte two cycles later. For a frame addressed to it
the node holds the command, register address and write data in registers without reset, and loads them
on the same ``clk_ring`` edge that raises its request. The register file takes them only at the core edge
after its synchronized request rises, at least two core cycles after the request first reaches the
synchronizer, and ``set_max_delay 12.5`` bounds their paths to one core period. The request crosses to the core through a two-flop synchronizer
whose flops reset to 1, and the acknowledge crosses back the same way. Each side therefore takes the
other side as busy after its own reset until it has seen the other side's signal low. The core side
acts on a request only after it has seen the request low since its reset (second review, case 3).

The node fills bytes 15 to 19 from the handshake's result. A frame that finds its request or the
acknowledge still high gets busy status. When the acknowledge has not come by byte 19 the node drops the
request and sends status 0x03. That happens only while the core is in reset, and a core reset undoes
whatever the access did.

Resets
------

``rst_core_n`` and ``rst_ring_n`` are asserted asynchronously and released through two-flop
synchronizers in their own domains. ``test_mode`` takes each reset straight from its pin.

A core reset alone clears the banks, score engines, arbiter, lock control, replay, register file and
MBIST controller. ``vit<c>_valid`` and ``lock<c>_locked`` go low, symbols are dropped, and the ring keeps
forwarding bytes. A ring access that meets it ends with status 0x03 and no effect. The SRAM contents are
left as they are, and nothing reads them before it writes them again.

A ring reset alone clears the ring node. Bytes in flight are lost, ``ring_out_*`` are 0, and the core
keeps running with its locks and registers. An access that meets it is done or not done.

MBIST
-----

One controller tests all six SRAMs at once through a collar around each SRAM wrapper. The collar adds
exactly one 2:1 mux at each macro input, selected by one register of the controller, and an
XOR-compacted observation register samples the pins after the mux. Read data goes straight into a
capture register, and the collar compares after it, keeping its fail flag, the first failing address and
its port.

A run is March C-, {any(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); any(r0)}, where 0 and 1
are the all-zero and all-one words. It runs twice, reading on port 0 and then on port 1, with writes on
port 0. That is 10 operations on 512 addresses per pass, about 10,300 cycles in all. The 256-word macros
sit idle above their range.

Starting BIST first holds every carrier: banks in restart, replay stopped, ``vit<c>_valid`` and
``lock<c>_locked`` low, no drains. The controller waits 32 cycles for SRAM traffic to end, runs, and
releases the hold, and every carrier restarts its search (review finding R6).

Clocks and test
---------------

``clk_core`` is one tree at the top. Each bank's clock pin carries the bank's own insertion delay, so
the top drives it early by that amount. Each SRAM clock pin is balanced against its capture registers,
because the read path has half a cycle. ``clk_ring`` drives only the ring node and its synchronizers.

Clock gates are ``acq_clock_gate`` around sky130_fd_sc_hd__sdlclkp with the test enable on ``scan_en``.
They gate slot groups in the banks, the replay reader and writer, the score pipelines, the MBIST
controller and the collars. Synchronizers are ``acq_sync``.

Scan has four chains per bank and four at the top, each of at most 1,000 flops and one clock domain,
except top chain 3, whose ring-domain flops come first and continue after a lockup latch with core flops.
No chain ends on a synchronizer's first stage.

Floorplan
---------

Both outlines come from the synthesized netlists' cell areas after scan replacement, grown by the
factor that placement repair, the clock tree, delay cells and antenna diodes added in the last
layout of each level. The bank grew from 93,181 to 109,440 um2 (run 015), 1.174 times, and is sized
for 1.18; the top grew from 158,588 to 228,206 um2 (run 038), 1.439 times, and is sized for 1.45.
The first outlines used 1.16 for both, and run 015's bank came out at 50.49%; sized for 1.43, run
038's top came out at 45.01%. Taps stand one in every
28 um of row, which takes 0.46 / 28 = 1.64% of the rows. The RTL is frozen (see the README), so
these areas are the frozen design's.

The bank is a 1:2 rectangle at 50% utilization (cells and taps over the core):

.. code-block:: text

   cells       93,181 um2 x 1.18                    = 109,953 um2
   core        109,953 / (0.50 - 0.0164)            = 227,364 um2
   core        334.42 x 680.00 um (whole sites and rows, 227,406 um2)
   die         345.46 x 690.92 um

Its final layout (run 039) holds 108,614 um2 of cells and 3,784 um2 of taps, 49.43% of the core.
Placement spreads the cells over the whole core at a density of 0.47, about 2.5 points above the
placed utilization, so that no quarter of the core stays empty.

All bank pins sit on its north edge, so the four copies stand in one row, all in R0, 40 um apart,
along the south side of the west leg, flush with the core edge on their pinless sides.

The top is an L: the bounding box W x H less a northeast notch of 0.45 W by 0.40 H that holds the
Viterbi decoder. Utilization is taken on the L-shaped core, counting the banks and SRAMs as macros:

.. code-block:: text

   cells       159,019 um2 x 1.45                   =   230,578 um2
   banks       4 x 345.46 x 690.92                  =   954,741 um2
   replay      4 x 683.10 x 416.54                  = 1,138,154 um2
   score       2 x 479.78 x 397.50                  =   381,425 um2
   L core      (230,578 + 0.9836 x 2,474,320) / (0.45 - 0.0164) = 6.14 mm2
   box         6.14 / (1 - 0.45 x 0.40)             =  7.49 mm2, at H = 0.75 W
   core        3,161.12 x 2,371.84 um (L core 6,147,491 um2)
   die         3,181.36 x 2,393.60 um, notch 1,422.32 x 949.28 um

The die is rectilinear, so no row, cell or wire lies in the notch. The SRAM arrangement follows the
data flow:

- Score SRAMs A and B stand in the west leg's north, 40 um above the notch's level, over banks 0 and
  1 and over banks 2 and 3. The channel of about 770 um between them and the banks holds the score
  engines, the arbiter and lock control.
- The four replay SRAMs form a 2 by 2 block in the south leg east of the banks. Port 1 and ``dout1``
  are on the macro's north edge, so the lower row is R0 and the upper row MX, and both rows' read
  ports face the middle channel, where the reader, de-rotation and depuncturing sit.
- The capture flops of every ``dout`` pin are placed and fixed in the rows along the macro's data
  edge, within 100 um of their pins (review finding R9). No blockage covers those rows.
- Every SRAM keeps at least 40 um to the core edge and 60 um to the next macro. Soft blockages cover
  only the parts of channels that face no macro pins.

The arrangement was chosen by a study of three to global route (run 040). With the score SRAMs 250
um above the banks, as up to run 038, the west leg's north held nothing, and after repair on the
global routes the worst setup slack at ss was 0.489 ns. With them in the north it was 0.955 ns, for
1.7% less wire, 54 fewer repair cells and about half the fully used routing cells, at the cost of
3,254 um2 more clock and hold buffers. Splitting the replay SRAMs across the notch's two edges did
not route: the notch's west edge is 947 um tall, and two replays of 416.5 um leave no read channel
for two carriers' logic (2,119 overflows).

Pins follow the neighbours: symbols on the west edge in carrier order, the Viterbi hand-off on the
notch's south edge above the replay columns, and the ring, lock status, scan, clocks and resets on
the south edge east of the banks.

Both levels route signals on met1 to met4. The bank's supply is met1 rails and met4 straps, which are
its supply pins. The top adds met5 straps running east and west over the banks and SRAMs, fed at both
die edges, and joins the banks' and SRAMs' met4 at every crossing.
