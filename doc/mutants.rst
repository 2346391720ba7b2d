Mutant survivors
================

The sign-off command's ``mutants`` check plants 30 mutants over all modules and 20 more in control
logic at each level, and runs every bench run on each of them. Run 038 passed both bars with six
survivors at the top and eight in the bank. Each of them now has a bench test that kills it, or an
argument from the RTL that it changes nothing the ports can show. Where the argument was cheap to
prove, a small SymbiYosys proof in ``tb/formal`` backs it.

Results
-------

The "after" figures come from ``signoff run signoff/<level>.toml --only design,bench,mutants`` on this
bench. The draw is unchanged, so the survivor numbers are run 038's.

.. list-table::
   :header-rows: 1

   * - level
     - draw
     - run 038
     - after
   * - ``acq_top``
     - all
     - 27 of 30 (90%)
     - 29 of 30 (96.7%)
   * - ``acq_top``
     - control
     - 17 of 20 (85%)
     - 19 of 20 (95%)
   * - ``acq_bank``
     - all
     - 27 of 30 (90%)
     - 29 of 30 (96.7%)
   * - ``acq_bank``
     - control
     - 15 of 20 (75%)
     - 16 of 20 (80%)

.. list-table::
   :header-rows: 1

   * - level
     - survivor
     - what it changes
     - test or argument
     - result
   * - top
     - 3, SCE of ``u_score0`` stage gate 5 stuck at 1
     - the score stage registers load in every cycle, not only with ``total_valid``
     - equivalent: the arbiter reads ``score_*`` only in a cycle after ``score_valid``, and then both
       designs hold the value loaded with the last valid item
     - survives, argued
   * - top
     - 22, ``u_replay3.u_skid.out_data`` not reset
     - ``vit3_x``, ``vit3_y`` and the erase flags keep the last pair through a core reset
     - ``test=ring`` resets the core before the first clock edge, and every run checks that the pair
       bits are 0 in core reset
     - killed (``test=ring``)
   * - top
     - 26, ``!blind`` stuck at 1 in ``u_lock3.lock_now``
     - a lock decision that arrives within 16 cycles of a restart still locks
     - ``restart_before_decision`` in ``test=restart``
     - killed (``test=restart``)
   * - top
     - 95, bit 7 of ``u_bank3`` slot 37's count stuck at 0
     - window counts of 128 or more lose 128
     - ``full_counts`` in ``test=margin``
     - killed (``test=margin``)
   * - top
     - 96, ``increment_valid`` stuck at 1 in group 2's count gate
     - the count clock of group 2 also runs when no symbol is counted
     - equivalent: ``increment`` is 0 whenever ``increment_valid`` is low (proved,
       ``increment_valid.sby``), so the extra edges add 0
     - survives, proved
   * - top
     - 98, ``u_replay3.u_collar.mismatch_port`` stuck at 0
     - a failure seen in the port 1 pass counts as port 0, so it can lower the first failing address
     - the faulted BIST run adds ``+sram_read_fault=u_collar:96:2``, a fault seen on port 1 alone;
       ``BIST_RESULT`` must still give address 100 from the port 0 pass
     - killed (``test=bist``, faulted run)
   * - bank
     - 11, ``ends_on_q`` of hypothesis 0 stuck at 1
     - none after reset: offset 0 ends a check on Q at every counter value
     - equivalent: the period counter value is one-hot after reset (proved, ``period_onehot.sby``,
       which also checks that the end-on-Q set of offset 0 is all 12 values)
     - survives, proved
   * - bank
     - 22, ``!restart`` stuck at 1 in ``older_parity``
     - after a restart on a symbol, the first check reads the history from before the restart
     - ``restart_on_first_check`` in ``test=restart``
     - killed (``test=restart``)
   * - bank
     - 29, ``!restart`` stuck at 1 in ``window_end``
     - a restart on a window's last symbol still takes that window's snapshot
     - ``restart_on_window_end`` in ``test=restart``
     - killed (``test=restart``)
   * - bank
     - 91 and 106, bit 9 of the counts of slots 78 (rate 5/6) and 52 (rate 3/4) stuck at 0
     - none: those slots hold at most 171 and 256 checks a window, and every window end or restart
       clears them
     - equivalent, argued from the end-on sets (one check per three and per two symbols)
     - survive, argued
   * - bank
     - 97, ``answer_valid`` not reset
     - none while the reset spans a clock edge: ``take`` is 0 in reset, so the first edge clears it
     - equivalent for the bank's reset, which is the top's synchronized core reset; even a reset with
       no edge would only give a response that the engine, not busy after its own reset, ignores
     - survives, argued
   * - bank
     - 100, ``drain_overrun`` not reset
     - an overrun flag set before a core reset stays set until the next restart
     - ``test=ring`` resets the core before the first clock edge and reads ``CARRIER_STATUS``
     - killed (``test=ring``)
   * - bank
     - 108, ``increment_valid & group_active`` stuck at 1 in group 2's count gate
     - group 2 also counts the increment of the cycle in which rate 3/4 becomes masked
     - equivalent in ``acq_top``: ``ctl_rate_mask`` changes only with a restart, three cycles
       before ``ctl_restart``, and that restart clears the counters and drops any snapshot before the
       engine's 16 blind cycles end. A bank driven on its own pins could show it.
     - survives, a miss at the bank level

A lost reset of ``conjugation_unresolved`` in the lock control, a one-line change outside the draw,
fails both seeds of ``test=resets``, which reads every carrier's ``CARRIER_STATUS`` right after each
reset round's core reset.

Aimed restarts
--------------

Survivors 22 and 29 of the bank need a restart that lands on a known symbol, and survivor 26 of the
top one that lands a few cycles before a lock decision. A restart command crosses from the ring clock,
so the bench cannot place it by itself. The bench measures the landing instead. The two restarts in traffic of
``restart_while_flowing`` land on symbols that the replay later singles out, and on carriers 0 and 2,
which send a symbol every cycle, the restart symbol's take cycle minus the cycle in which the request
rises gives the landing latency (6 cycles in ``test=restart``). Both restarts and both carriers must
agree, or the run fails.

With that latency the bench knows, as soon as the request rises, the take cycle in which the restart
lands. A held carrier sends its held symbol exactly then. For a landing a given number of cycles before
a lock, the bench also predicts the request cycle of a frame from the two clock periods and the ring
phase, and checks the prediction afterwards.

``restart_on_window_end`` holds back the last symbol of window 1 on every carrier. The status read
200 cycles later must show no valid window, and the locks must come at window 2 of the new search.

``restart_on_first_check`` runs once per rate on each carrier. It holds back a symbol on which a restart
gives the carrier's hypothesis and whose own first check counts a violation when the older history reads
zeros. The full check over the real stream would pass, so the mutant lowers the hypothesis's window 0
count by one. ``LOCK_THRESHOLD`` is set one below the hypothesis's window 2 score, which must refuse that
decision, and window 3 must lock. Carriers 0 and 1 use the straight formers, 2 and 3 the swapped ones,
and carriers 1 and 3 checks that end on Q, so the test reaches all 20 formers and tap sets. The mutant
was planted by hand only at the one the draw picked (rate 7/8, end on I, straight).

``restart_before_decision`` measures each carrier's lock latency with its engine partner's windows 256
cycles away, then repeats the search and aims a restart 2 to 5 cycles before the lock would rise. With
the mutant planted by hand in every lock control, offsets 2 to 5 gave a lock and offsets 1, 6, 7 and 8
did not, so the bench aims at that range. Every carrier landed 4 cycles before the lock.

``full_counts`` locks the four carriers to hypotheses 47, 3, 87 and 37 (rates 1/2, 2/3, 7/8 and 5/6)
and then sends each a repeated pattern of hard decisions that fails every check of its hypothesis. That
gives scaled window counts of 1024, 1026, 1024 and 1020, and with ``LOSS_THRESHOLD`` at 1019 every lock
must fall after the first window made of the pattern alone.

Proofs
------

The two proofs run from the project root in a few seconds, for example
``sby -f tb/formal/period_onehot.sby -d build/formal/period_onehot``. They are not part of CI.
``period_onehot.sby`` replaces the kit's clock gate cell with a latch model and assumes reset in the
first cycle and ``scan_en`` low. Each proof failed with a fault planted in a copy of its RTL (the
period counter reset to two hot bits, and ``counting`` without ``history_valid``).

Weaknesses
----------

* Survivor 100 is killed only from a starting state in which the flag is 1, which the mutants check's
  all-ones start gives. A start from zeros hides it.
* The interface page does not give the Viterbi pair's value in core reset. The bench takes "a core
  reset clears the replay" to mean 0, which is the RTL's reset value.
* No run reports a first failure on port 1 (``BIST_RESULT`` bit 16), because the read fault sits in
  every macro together with the fault seen on both ports.
* Survivors 3, 91, 97 and 106 rest on arguments only, and 108 is not testable through the top.
