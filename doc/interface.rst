Quarteira-ACQ interface
=======================

This page gives everything that is seen at the ports and registers of ``acq_top`` and ``acq_bank``:
the port tables, the timing of each interface, the ring frame, the register map, the BIST map and the
outcome wherever two requests can meet on one address or resource. Cycle numbers count rising edges of
the clock named in the section. "Cycle t" is the clock period that starts at edge t, so a flop that
samples a port at edge t shows the value in cycle t.

Top level ports
---------------

All ports are at the top of ``acq_top``. ``<c>`` is the carrier, 0 to 3.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - meaning
   * - ``clk_core``
     - in
     - 1
     - 
     - south
     - core clock, 12.5 ns (40 ns in scan shift)
   * - ``clk_ring``
     - in
     - 1
     - 
     - south
     - ring clock, 40 ns, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - ``rst_ring_n``
     - in
     - 1
     - async
     - south
     - ring reset, active low
   * - ``sym<c>_i``, ``sym<c>_q``
     - in
     - 4, 4
     - core
     - west
     - soft symbol, two's complement; the sign bit is the hard decision (1 is negative)
   * - ``sym<c>_valid``
     - in
     - 1
     - core
     - west
     - a symbol is presented in this cycle
   * - ``vit<c>_x``, ``vit<c>_y``
     - out
     - 4, 4
     - core
     - notch
     - depunctured soft pair, two's complement, 0 when erased
   * - ``vit<c>_x_erase``, ``vit<c>_y_erase``
     - out
     - 1, 1
     - core
     - notch
     - the position was punctured
   * - ``vit<c>_valid``
     - out
     - 1
     - core
     - notch
     - a pair is offered
   * - ``vit<c>_ready``
     - in
     - 1
     - core
     - notch
     - the decoder takes the pair offered in this cycle
   * - ``lock<c>_hyp``
     - out
     - 7
     - core
     - south
     - hypothesis being replayed, 0 while not locked
   * - ``lock<c>_locked``
     - out
     - 1
     - core
     - south
     - the carrier is locked
   * - ``ring_in_data``, ``ring_in_frame``
     - in
     - 8, 1
     - ring
     - south
     - ring bytes, ``ring_in_frame`` high on the first byte of a frame
   * - ``ring_out_data``, ``ring_out_frame``
     - out
     - 8, 1
     - ring
     - south
     - forwarded ring bytes
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20, 20
     - core
     - south
     - scan chains; bits 3:0 are the top's, bits 4c+7:4c+4 are bank c's
   * - ``scan_en``
     - in
     - 1
     - core
     - south
     - shift enable
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - 1 in scan test: resets come straight from their pins and SRAM chip selects stay off

In functional use ``scan_en``, ``test_mode`` and ``scan_in`` are held at 0. In the RTL ``scan_out`` is
driven 0; the chains are stitched after placement.

Symbol input
~~~~~~~~~~~~

A symbol is taken at every rising edge of ``clk_core`` where ``sym<c>_valid`` is high and the core is
out of reset. Symbols may come in any pattern of cycles, up to one per cycle. The hard decisions are the
sign bits ``sym<c>_i[3]`` and ``sym<c>_q[3]``.

After ``rst_core_n`` rises, the core leaves reset at the second rising edge of ``clk_core``. The first
symbol taken is the one sampled at the third rising edge after ``rst_core_n`` rises (with the release at
least 1 ns away from an edge). Symbols presented earlier are dropped.

Viterbi hand-off
~~~~~~~~~~~~~~~~

A pair moves in every cycle where ``vit<c>_valid`` and ``vit<c>_ready`` are both high at the rising edge.
``vit<c>_valid``, the data and the erase flags come straight from flops, and ``vit<c>_ready`` goes only
into flops. While ``vit<c>_valid`` is high and ``vit<c>_ready`` low, the offered pair holds. The output
can give one pair in every cycle for as long as ready is high and the carrier's replay has symbols.
``vit<c>_valid`` is low while the carrier is not locked, during BIST and in core reset.
``vit<c>_x``, ``vit<c>_y`` and both erase flags are 0 in core reset and until the carrier first locks
after it. While ``vit<c>_valid`` is low they carry no meaning.

The pairs are the mother-code pairs (X, Y) of the carrier's stream, one for every input bit of the
encoder, in order, de-rotated by the locked phase. At a punctured position the value is 0 and its erase
flag is 1. The replay starts at the first period start at or after the first symbol of the oldest of the
three windows that decided the lock (see the specification, section Replay).

Lock status
~~~~~~~~~~~

``lock<c>_locked`` and ``lock<c>_hyp`` come straight from flops. ``lock<c>_locked`` rises at most 256
cycles after the cycle in which the last symbol of the deciding window was taken at ``sym<c>_*``, and
``lock<c>_hyp`` changes in the same cycle. ``lock<c>_locked`` follows the replay control by one
cycle, so ``vit<c>_valid`` is never high in a cycle where ``lock<c>_locked`` is low. At rate 5/6 the reported hypothesis is the member of the twin
pair with phase 0 or 1, and the conjugation-unresolved status bit is set; after a twin swap command
``lock<c>_hyp`` shows the twin (index plus or minus 46) from the cycle in which the replay switches.
A swap keeps the replay's place. Up to three pairs formed before it still leave with the old phase
after ``lock<c>_hyp`` changes, and every later pair has the twin's phase. No pair is lost or repeated.

Ring
~~~~

The ring runs on ``clk_ring``. ``ring_out_data`` and ``ring_out_frame`` repeat ``ring_in_data`` and
``ring_in_frame`` exactly two ring cycles later, for every byte, except the bytes that the node replaces
in a frame addressed to it (below). While ``rst_ring_n`` is low, and in the two cycles after the ring
leaves reset, ``ring_out_data`` and ``ring_out_frame`` are 0 and incoming bytes are dropped. The ring
leaves reset at the second rising edge of ``clk_ring`` after ``rst_ring_n`` rises, and the first byte
taken is the one sampled at the third rising edge.

A frame is 20 bytes. ``ring_in_frame`` is high on byte 0 and low on the others.

.. list-table::
   :header-rows: 1

   * - byte
     - content
     - node's output
   * - 0
     - command: 0x01 write, 0x02 read; any other value asks nothing
     - forwarded
   * - 1
     - node address; this node is 0x51
     - forwarded
   * - 2
     - register address
     - forwarded
   * - 3 to 6
     - write data, least significant byte first (any value for a read)
     - forwarded
   * - 7 to 14
     - gap
     - forwarded
   * - 15 to 18
     - read data, least significant byte first (sent as anything)
     - for a read: the register value, or 0 unless the status is 0x01
   * - 19
     - status (sent as 0x00)
     - 0x01 done, 0x02 busy, 0x03 no response, 0x04 unknown register

Bytes 15 to 19 are replaced only in a frame with command 0x01 or 0x02 and node address 0x51; every other
frame passes unchanged. A new ``ring_in_frame`` before byte 19 starts a new frame, and the cut frame's
status is never sent. A frame cut after byte 6 is still sent to the core. One cut earlier is not.

The node sends the request to the core one ring cycle after byte 6 has been taken, through a four-phase
handshake. An access takes at most 8 ring cycles when the core runs, so it ends within the gap. The
handshake is judged when a frame's request is due: if the previous access has not yet returned to idle
then (its request or acknowledge still high), the frame is not sent to the core and gets status 0x02.
Frames may follow each other with no idle byte between them, and a write frame returns 0 in bytes 15 to
18.

A request that has no acknowledge by byte 19 of the frame then passing (its own, or the next one if its
frame was cut) is dropped, so a cut frame never leaves the handshake busy for good.

The status is 0x03 when the core has not answered by byte 19, which happens only while the core is in
reset or has just left it. Such an access has no effect. An access that meets a ring reset is either done
with the right address and data, or not done.

Register map
------------

Registers are 32 bits wide and reset by ``rst_core_n``. Unused bits read 0 and ignore writes. A write to
a read-only register, or an access to an address not listed, has no effect and gets status 0x04. A write
of any value to ``LOSS_COUNT<c>`` clears it and gets status 0x01.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x00
     - ``ID``
     - R
     - 0x41435102
     - identification (0x41435101 in release 1.0, which has no ``LOSS_COUNT<c>``)
   * - 0x01
     - ``LOCK_THRESHOLD``
     - RW
     - 1152
     - 11:0, highest three-window score that may lock
   * - 0x02
     - ``LOCK_MARGIN``
     - RW
     - 256
     - 11:0, least gap from the best to the second best score
   * - 0x03
     - ``LOSS_THRESHOLD``
     - RW
     - 384
     - 11:0, a locked window scaled count above this is a bad window
   * - 0x04
     - ``LOSS_WINDOWS``
     - RW
     - 2
     - 2:0, consecutive bad windows that lose the lock (0 acts as 1)
   * - 0x05
     - ``COMMAND``
     - W
     - 0
     - 3:0 restart carrier c; 7:4 swap carrier c to its twin; 8 start BIST; reads 0
   * - 0x06
     - ``BIST_STATUS``
     - R
     - 0
     - 0 running, 1 done, 2 a macro failed
   * - 0x07
     - ``BIST_CYCLES``
     - R
     - 0
     - 15:0, core cycles of the last BIST run. During a run it counts the run's cycles from 1 in the
       start cycle, then holds the run's length
   * - 0x10 + c
     - ``CARRIER_STATUS<c>``
     - R
     - 0
     - 0 locked, 1 conjugation unresolved, 2 replay overflow, 3 bank overrun, 4 held for BIST, 14:8
       hypothesis, 17:16 valid windows of the current dwell, 0 to 3, updated at the end of each window's
       drain. With ``HYP_SLOTS`` below 92 they return to 0 when the next dwell's first drain starts. Bit 1
       changes one cycle ahead of bits 0 and 14:8.
   * - 0x14 + c
     - ``RATE_MASK<c>``
     - RW
     - 0
     - 4:0, a 1 removes rate 1/2, 2/3, 3/4, 5/6, 7/8 (bits 0 to 4) from carrier c's search
   * - 0x18 + c
     - ``LOSS_COUNT<c>``
     - R, a write clears
     - 0
     - 7:0, carrier c's losses of lock since the last clear, held at 255
   * - 0x20 + m
     - ``BIST_RESULT<m>``
     - R
     - 0
     - 31 macro m failed, 16 port of the first failure, 8:0 first failing address
   * - 0x28 + m
     - ``COLLAR_OBSERVE<m>``
     - R
     - 0
     - 7:0, macro m's input observation register

The overflow and overrun bits are sticky and clear at the carrier's next restart. A restart command is
taken by each carrier whose bit is 1. A swap command acts only on a carrier locked at rate 5/6 and is
ignored otherwise. A write of ``RATE_MASK<c>`` takes effect at the carrier's next restart.

The lock control takes a restart in one core cycle: the cycle after a command's write cycle, the loss
cycle, or the first cycle in which BIST is done. The symbol taken at the rising edge that ends that
cycle is the first of window 0 of the new search.

Lock-loss counts
----------------

``LOSS_COUNT<c>`` (release 1.1 on) lets software see how often carrier c loses its lock without
polling ``CARRIER_STATUS<c>`` faster than a loss and the search after it take. A loss is a return
from LOCKED to SEARCH because ``LOSS_WINDOWS`` consecutive checked windows of the locked hypothesis
were bad. The core cycle in which the lock control decides it is the loss cycle. The count is 1
higher from the next cycle, and ``lock<c>_locked`` falls two cycles after the loss cycle. The count
stays at 255 once it gets there and never wraps.

Only such losses are counted. A restart command, a twin swap, a BIST run (the carrier goes to HELD and
restarts when BIST ends) and a replay overflow leave the count as it is. ``rst_core_n`` clears every
count, and so does a write of any value to the carrier's address, which gets status 0x01 and 0 in the
read data bytes. A ring reset alone leaves the counts. A read returns the count as it was in the cycle
in which the register file executes the access.

A write to the register file executes in one core cycle, the write cycle. Every access, read or
write, executes in one core cycle at the same point of the handshake. A clearing write acts in its
write cycle. A restart command from ``COMMAND`` reaches the lock control one cycle after its write
cycle, so it meets a loss when its write cycle is the cycle before the loss cycle.

.. list-table::
   :header-rows: 1

   * - events in one core cycle
     - outcome
   * - a loss, and the write cycle of a write to the same carrier's ``LOSS_COUNT<c>``
     - the count is 1 afterwards: the write clears the losses before it, and the loss of that cycle
       is counted
   * - a loss, and a restart command for the same carrier reaching the lock control
     - the loss is counted; the carrier goes to SEARCH once, with one restart
   * - a loss, and a BIST start holding the carriers
     - not counted; the carrier goes to HELD
   * - a loss with the count at 255
     - the count stays 255
   * - a loss on one carrier and a clearing write to another
     - both take effect

BIST map
--------

.. list-table::
   :header-rows: 1

   * - m
     - instance
     - macro
     - words tested
   * - 0 to 3
     - ``u_replay<m>.u_collar.g_sram.u_sram.u_macro``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - 512
   * - 4
     - ``u_score0.u_collar.g_sram.u_sram.u_macro`` (score A)
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - 256
   * - 5
     - ``u_score1.u_collar.g_sram.u_sram.u_macro`` (score B)
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - 256

A BIST run is March C- with an all-zero and all-one data background, run twice: first with reads on
port 0, then with reads on port 1; writes always use port 0. The first failing address is the lowest
address at which a compare failed in the first pass that failed. ``BIST_STATUS`` bit 1 rises when the
run ends and stays high until the next start; ``BIST_CYCLES`` then holds the run's length. In a run
that finds a fault, bit 2 rises eight cycles before bit 1, while bit 0 is still set, so a poll in
those cycles reads 0x5; the results are final by then.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - two banks' drains into one score SRAM
     - the engine alternates requests between its two carriers when both have a window pending, so both
       drains end within 2 x 92 request cycles; each word is read and written once a window, and the
       two carriers' words never share an address
   * - replay write and read near one word
     - the reader fetches a word only once all four of its symbols were written in earlier cycles, so a
       read never meets the write of its own word; a write that would replace an unfetched symbol is
       done, and the reader then jumps (overflow)
   * - restart while a drain is running
     - the drain is abandoned; counts in flight are dropped, the bank drops its snapshot and never
       answers a request without one, and the carrier's valid window count starts again from 0
   * - restart command and a window end in the same cycle
     - the restart wins; the window's snapshot is not taken
   * - ring access during core reset
     - status 0x03 and no effect; after the core leaves reset it waits to see the request low first
   * - ring access during ring reset
     - done with the right data, or not done
   * - ring frame while the handshake is busy
     - status 0x02 and no effect
   * - BIST start while carriers run
     - every carrier is held first (banks in restart, replay stopped, valid and locked low, no drains),
       then BIST runs; every carrier restarts its search when BIST ends
   * - register write during BIST
     - taken as usual; a BIST start while BIST runs is ignored; a restart command during BIST has no
       further effect
   * - swap command and a loss of lock in the same cycle
     - the loss wins
   * - one ``COMMAND`` write that asks for a restart and a swap of the same carrier, or for either with a
       BIST start
     - a carrier's restart bit wins over its swap bit. In a write that starts BIST the restart and swap
       bits act as they would alone, and the hold follows one cycle later.
   * - register write and a decision, a loss check or a restart
     - a write of ``LOCK_THRESHOLD`` or ``LOCK_MARGIN`` while a window's counts drain may apply to that
       window's decision or only to the next, and a write of ``LOSS_THRESHOLD`` or ``LOSS_WINDOWS``
       likewise to that window's loss check; a ``RATE_MASK`` write applies to a restart taken after its
       write cycle
   * - loss of lock and a clearing write of ``LOSS_COUNT<c>``, or a restart command, in the same cycle
     - see Lock-loss counts

Bank ports
----------

``acq_bank`` is hardened and used four times. Every input goes straight into a flop and every output
comes straight from one. Cycles are ``clk_core`` cycles at the bank's pins.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk_core``, ``rst_core_n``
     - in
     - 1, 1
     - clock, and the top's synchronized core reset (asynchronous assert)
   * - ``sym_valid``, ``sym_sign_i``, ``sym_sign_q``
     - in
     - 1, 1, 1
     - hard decisions
   * - ``ctl_restart``
     - in
     - 1
     - restart, in step with the symbols: a restart in the cycle of a valid symbol makes that symbol
       the first of window 0
   * - ``ctl_rate_mask``
     - in
     - 5
     - slots of a masked rate do not count (their counts stay 0)
   * - ``drain_req``
     - in
     - 1
     - asks for the next count
   * - ``drain_valid``, ``drain_last``
     - out
     - 1, 1
     - a count is given; it is the window's last
   * - ``drain_count``, ``drain_hyp``
     - out
     - 10, 7
     - violation count and its hypothesis index
   * - ``drain_pending``
     - out
     - 1
     - a snapshot has counts not yet requested
   * - ``drain_overrun``
     - out
     - 1
     - sticky: a window ended while the previous snapshot was pending
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 4, 4
     - four scan chains

A request in cycle t, while a snapshot is pending, is answered in cycle t + 2 with ``drain_valid`` high,
the next count in slot order, and ``drain_last`` high on the last one. ``drain_pending`` rises in the
cycle after the snapshot is taken and falls in the cycle after the request for the last count. A request
with no snapshot pending gets no answer. ``ctl_restart`` clears the counters, the window and period
counters, the history, the dwell, the pending snapshot and the overrun flag.
