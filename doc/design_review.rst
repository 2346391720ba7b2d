Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan. A
second reading of the plan and the requirements added three cases. Each row gives the failing case,
its severity, the fix and the test or run that covers it. Bench runs are named by their plusargs
(``tb/acq_tb.sv``); model tests are in ``model/test_model.py``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - At rate 5/6 inverting one rail adds a codeword, so hypotheses p and p + 2 give identical counts,
       best equals second best and the margin test never passes.
     - high
     - The arbiter takes each twin pair as one candidate (phase 0 or 1), sets the
       conjugation-unresolved status bit, and a swap command moves the replay to the twin.
     - model ``test_twins``; bench ``test=acquire`` (every rate under all eight channel phases on all
       four carriers, rate 5/6 lock with the status bit, swap to the twin and back)
   * - R2
     - A rate 2/3 slot with one tap set sees only half its checks, so wrong rate 2/3 hypotheses score
       low and a noisy rate 1/2 carrier locks to one of them.
     - medium
     - Each rate 2/3 slot uses two tap sets, selected by the period phase.
     - model ``test_rate_two_thirds_slots_count_every_check`` and
       ``test_rate_half_locks_at_hard_error_rate``; bench ``test=margin`` (rate 1/2 at error rate 0.046 locks to
       hypothesis 0)
   * - R3
     - A window is not a whole number of rate 2/3 or 5/6 periods, so a period phase taken from the
       window counter moves every window and a replay starts off its period.
     - medium
     - A free-running symbol counter modulo 12, cleared only by a restart, gives the period phase; the
       writer stores it with each window start.
     - model ``test_rates_two_thirds_and_five_sixths_lock_everywhere``; bench ``test=margin`` (2/3 and 5/6 refused by the margin
       register, lock at window index 3 and 4, replay checked pair by pair)
   * - R4
     - Score validity kept in uncleared SRAM words gives unknown or stale decisions after power-up and
       after a restart.
     - high
     - Valid windows per carrier in flops, cleared by reset and restart; older fields taken as zero;
       decisions only with three valid windows.
     - bench ``test=restart`` and ``test=resets``; the four-state reset simulation; gate-level runs
       from random and all-ones starts
   * - R5
     - The reader could prefetch a partly written word and send stale bytes, and 11-bit pointers
       cannot tell full from empty.
     - medium
     - 12-bit symbol pointers with a wrap bit; a word is fetched only once all its symbols were
       written in earlier cycles.
     - bench ``test=follow`` (rate 3/4 at 30 Msym/s, rate 1/2 with gaps, every pair checked)
   * - R6
     - BIST took the SRAMs from functional logic that kept running, sending March words as pairs.
     - medium
     - BIST first holds every carrier; every carrier restarts its search when BIST ends.
     - bench ``test=bist`` (four carriers locked, BIST in mid-traffic, relock after it)
   * - R7
     - Short back-to-back ring frames outrun the four-phase handshake and lose writes.
     - medium
     - A 20-byte frame with an 8-byte gap; a frame that finds the handshake busy gets status 0x02.
     - bench ``test=ring`` (16 back-to-back writes with 0 to 3 idle bytes, read back)
   * - R8
     - At the rate limits the 256 spare symbols are never paid back and the buffer overflows.
     - low
     - The specification states the highest sustained input rates and the ready-low allowance; on
       overflow the reader jumps to the newest window start, keeps the lock and sets a sticky flag.
     - bench ``test=backlog``
   * - R9
     - Read data must reach its capture register within the ``dout`` pin's 27.6 fF, but the first
       floorplan put read ports 150 to 530 um from any row.
     - high
     - A strip without blockage along each data edge, capture flops within 100 um, every SRAM 40 um
       from the core edge, replay SRAMs in a 2 by 2 block facing a middle channel.
     - ``scripts/check_floorplan.tcl`` after placement in CI; the electrical check on the routed top
   * - R10
     - A 45% L sized for small banks could not hold the replay pairs under the notch.
     - medium
     - The outline comes from the utilization and the macro arrangement fits it.
     - ``scripts/check_floorplan.tcl`` (utilization on the L, every clearance)
   * - R11
     - The 250 ps flat skew budget was not split between the levels.
     - medium
     - 100 ps bank port-register spread, 100 ps top registers facing a bank, 50 ps corners and
       extraction; the bank's insertion delay goes into the integration notes.
     - ``scripts/bank_port_skew.tcl`` (5.1 ps at ss, 2.6 ps at ff, run 013) and
       ``scripts/flat_timing.tcl``
   * - R12
     - The cell headroom was stated loosely.
     - low
     - The locked ``cells`` is the ceiling and sign-off accepts 1.5 times it in the netlist.
     - ``signoff run --only size`` on each level after synthesis
   * - S1
     - A restart in traffic can clear the bank's and the writer's period counters at different
       symbols, so the replay's erasures land in the wrong places while the lock holds.
     - high
     - The restart travels beside the symbols through the same stages to the bank and the writer.
     - bench ``test=restart`` (restart commands landing while symbols flow, relock, replay checked
       against the encoded pair sequence)
   * - S2
     - After a restart a stale ``drain_pending`` starts a drain of a snapshot that no longer exists.
     - medium
     - The engine ignores the carrier's pending flag and responses for 16 cycles after a restart, and
       the bank never answers a request without a snapshot.
     - bench ``test=restart`` (restart commands landing in the middle of a drain, no decision before
       three new windows)
   * - S3
     - A core reset shorter than one ring access lets the core accept the cancelled access after the
       reset.
     - high
     - The core's request synchronizer resets to 1, and the core acts only after it has seen the
       request low since its reset.
     - bench ``test=resets`` (core reset of 5 cycles while a write's request is high: status 0x03, no
       effect)

Closure review
--------------

Once both levels had passed sign-off (run 038), the layouts, constraints, flow and run records were
read again for what a passing run can still hide. Each row gives the case, its fix and the run or
test that shows it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - id
     - failing case
     - fix
     - shown by
   * - C1
     - Repair worked on a flow SDC that left ``scan_en``, ``test_mode`` and the MBIST select free, so
       it chased paths that no mode has (placed slack -1.161 ns in run 026), while it never saw the
       shift-mode hold paths between the clocks, which the ECO then mended with 20 delay cells picked
       by register name and a false path of its own.
     - Every stage times the func, shift and bist SDCs at ss and ff (``flow/scenes.tcl``). The flow
       SDCs, the name-picked cells and the flow-only false path are gone. Port buffering and
       electrical repair run with the case analysis taken off, because they skip constant nets.
     - placed and final slack per mode in each stage's report (runs 039, 041); the README's table
   * - C2
     - The bank's placement at a density of 0.60 left the south quarter of its core at 6% cell
       density (run 038).
     - Placement density 0.47, 2.5 points above the placed utilization.
     - floorplan check item ``spread``: quarters 42.9% to 49.6% in the final bank (run 039), and it
       fails run 038's bank at 6.1%; the README picture
   * - C3
     - All macros of the top stood in the south band, and about 27% of the L held nothing.
     - Floorplan study of three arrangements to global route. ``north_scores`` (score SRAMs in the
       west leg's north) measured best and was adopted.
     - run 040 (figures and pictures of each candidate); doc/spec.rst, Floorplan
   * - C4
     - The top's clock was balanced three times, twice on estimates that the next stage overturned.
     - Mended in part. With the score SRAMs in the north, no clock net comes out of detailed routing
       far round, and the banks' pins stand at most 0.188 ns early before the ECO (0.451 ns in run
       038). The ECO still splits wide clock nets and now moves long feeds up the tree, because the
       tree builder hangs some leaf groups on buffers far away. The routing stage's own balance on
       global routes stays. From run 042 the clock stage balances the bank pins with the bank's
       insertion as the top's timer sees it (2.58 ns at ss, 0.99 ns at ff, which flat timing checks
       on every run; run 025's 2.38 and 0.91 ns before), and the ECO trims the top registers that
       talk to each bank to within 100 ps of the bank's port registers (54 delay cells), which the
       tree's balance to their mean could not do.
     - run 040 (3 and 4 clock nets over twice their spread at global route); run 041: 0 of the ECO's
       16 rerouted nets are clock nets (5 of 37 in run 038), 3 delay cells (4), 30 nets split with
       54 buffers (40 with 63), 8 buffers moved up the tree, 17 repeaters; run 042: the same split
       and re-hang, 18 repeaters, 3 delay cells, 54 trim cells, flat timing item ``insertion``
   * - C5
     - The floorplan check added the tap share on top of the utilization target and passed a core
       over 45% or 50%.
     - The check holds the target itself, counts diodes and can read the final database.
     - fails run 038's final top at 45.005%; bad case ``tests/cases/floorplan_bad/utilization.tcl``
   * - C6
     - Synthesis mapped 364 flops to ``edfxbp_1``, and the reports counted 3,184 registers for the
       3,548 on the chains.
     - ``edfxbp`` joins ``edfxtp`` among the cells kept out; the reports count every register.
     - synthesis and floorplan reports of run 041: 3,548 registers and scan flops, no enable flop
   * - C7
     - Fourteen mutants survived the bench.
     - Seven new or stronger bench tests, two equivalence proofs, five arguments.
     - doc/mutants.rst; ``make formal``; mutants check top 29/30 and 19/20, bank 29/30 and 16/20
       (bank survivor 108 remains a listed miss)
   * - C8
     - Run records gave figures but no paths.
     - ``scripts/path_excerpt.py`` tabulates the worst setup and hold path of every mode and corner.
     - records 038 and 041, section Worst paths; ``make path-excerpt-bad``
   * - C9
     - The top's final utilization was 45.01% of its core (run 038), and the bank's notes gave figures
       of an earlier outline.
     - Layout growth 1.45 from the measured 1.439; doc/integration.rst read again from the final bank.
     - floorplan check on run 041's final databases; doc/integration.rst

Release 1.0 review
------------------

Release 1.0 was read again for what chip integration and a late change would meet. Each row gives the
case, its fix and the run or test that shows it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - id
     - failing case
     - fix
     - shown by
   * - E1
     - The hand-off SDCs in ``views/`` sourced the sign-off tool's helper from its install path
       (``source /opt/signoff/sdc.tcl`` and ``at_mean_arrival``), so an integrator without that tool
       could not read them.
     - ``scripts/handoff_sdc.tcl`` writes one SDC a mode and corner with every reference-pin budget
       resolved to a number and each exception's comment kept; ``scripts/check_handoff_sdc.tcl`` reads
       each in a fresh OpenSTA session with only the netlist, Liberty and parasitics, refuses a
       ``source`` line, and compares worst setup, hold and every port's slack with the original
       constraints. The sign-off SDCs in ``constraints/`` are unchanged.
     - ``make handoff-sdc-check-acq_bank``, ``-acq_top`` and ``-acq_top_eco1`` (within 0.1 ps of the
       original constraints on both 1.0 levels); ``make handoff-sdc-bad``: the four cases in
       ``tests/cases/handoff_sdc_bad/`` each fail their own item
   * - E2
     - The README and the release notes named release 1.0 by the tag ``v1.0``, and no tag reaches the
       project's repository.
     - Each release is named by its commit in the README and in doc/release_notes.rst.
     - README, doc/release_notes.rst
   * - E3
     - Release 1.0 has no spare cells, and its top stands at 44.996% of the 45% target, so a late
       change has neither spares for a metal-only fix nor area for new logic.
     - The first functional ECO (release 1.1) pays for its logic and a spare set in each logic region
       (15 spares and a tie cell a region, cut from 26 for the ECO's goal on cells added) by
       downsizing 500 cells with setup slack to spare, and doc/handoff.rst lists the spares and the
       area left (142 um2).
     - run 044, build q (``runs/044-eco1-loss-count.rst``): the floorplan check on the ECO's final
       database passes at 44.998%, and the scan checks see the 8 spare flops as unused. Release 1.1
       itself is not signed off yet (its record lists what is open).
