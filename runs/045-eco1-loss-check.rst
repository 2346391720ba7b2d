ECO 1.1: loss check repaired in the patch, held-wire routing trial, CI with coverage
==================================================================================

The loss check read the wrong windows in two cases. With two dwells (``HYP_SLOTS`` below 92) the
arbiter raised ``window_valid`` at the last count of every drain, and a drain of the other dwell,
which never holds the locked hypothesis, reached the lock control as a good window of value 0. A run
of bad windows therefore never passed three. With one dwell, a twin swap back whose request landed
between the two twins' counts of one drain matched neither, because each count was compared with the
live ``watch_hyp``, and that window also went through as good. The lock then fell one window late.

The repair is in ``eco/acq_top_eco1/rtl.patch`` (a692337), so that the top is laid out once with
both changes of release 1.1. Each carrier latches ``watch_hyp`` at its drain's first count, matches
that drain's counts against the latched value, and raises ``window_valid`` only for a drain that held
it. The patched synthesis grows from 15,576 to 15,771 cells, from 138,574 to 139,928 um2 and from
3,584 to 3,616 registers (the 28 latched hypothesis bits and four flags).

Bench
-----

Two tests in the ECO's bench (11c3c96), each seen to fail without the repair (a scratch copy of the
sources with the arbiter's part of the patch left out) and to pass with it:

.. list-table::
   :header-rows: 1

   * - test
     - without the repair
     - with it
   * - ``+test=swap_loss`` (after ``+test=ring``, 92 slots): a rate 5/6 lock swapped to its twin
       and back during the drain of the first bad window, at 31 offsets from 0 to 180 cycles
     - 8 of 31 offsets fail: ``lock_locked fell 633 cycles after that symbol, expected 121 at the
       window's check``
     - 31 of 31 pass
   * - ``+test=dwell_loss`` at 46 slots (``make eco1-bench-slots46``): four rate 1/2 locks, two in
       each dwell, lose their lock with ``LOSS_WINDOWS`` 4, 3 and 2
     - every carrier in every round: ``lock kept three windows past the last symbol of window 13,
       whose check must lose it``
     - all 12 carrier rounds pass

At 46 slots only ``dwell_loss`` and ``ring`` pass: the other tests expect three valid windows
while locked, reference decisions made at 92 slots, or a lock of all four carriers within three
windows. The 46-slot build uses its own Verilator line (unoptimized, split), whose flags copy
``scripts/long_bench.sh``'s.

CI
--

``make ci`` now runs coverage on all three levels, mutants on the ECO's top, the early check on the
placed top and on the ECO's synthesized top, and the 46-slot test. Figures of the new checks, each
run once with 4 threads while other runs shared the machine:

.. list-table::
   :header-rows: 1

   * - run
     - wall time
     - figures
   * - acq_bank, lock to coverage
     - 5 min
     - lines 96.63%, branches 98.18%
   * - acq_top, lock to coverage
     - 5 min
     - lines 99.02%, branches 98.82%
   * - acq_top_eco1, lock to coverage with mutants
     - 30 min
     - lines 99.04%, branches 98.85%; mutants 29 of 30 and 19 of 20 (survivors 3 and 97, release
       1.0's 3 and 96; mutant 95 proved equivalent and replaced)
   * - acq_top early, on ``3_place.odb``
     - 2 min
     - constrained, exceptions (22, none unmatched), sdc and placement pass
   * - acq_top_eco1 early, on ``1_synth.v``
     - 1 min
     - constrained, exceptions and sdc pass

Held-wire routing trial
-----------------------

Build q's record found 1,340 of its 3,718 rerouted nets moved by the detailed router alone. A scratch
trial (scripts outside the repository) routed only the nets without a wire while every other signal
wire stood as fixed special wiring: each held wire's segments, vias and patches became special boxes
of its net (checked equal to ``dbWire::getShape`` for every segment and via of the bank's 9,926
wired nets), the old guides and access points were cleared (left in place, the old access points
crashed the router as it wrote its own), and the new wires were copied back into the working
database as named operations (the raw encoding of 3,308 copied wires matched the originals). On the
bank's routed database with 198 wires removed:

.. list-table::
   :header-rows: 1

   * - route
     - time
     - violations
     - unchanged nets whose wire moved
   * - held wires, 8 passes, then a plain detailed route with every wire real
     - 512 s and 285 s
     - 12 after the held passes, 89 once the wires were real, 0 at the end
     - 51
   * - plain incremental global and detailed route
     - 272 s
     - 0
     - 46

The router sees more spacing violations against real wires than against the same shapes held as
special wiring, and the plain route that settles them moves as many neighbours as a plain route
alone. The trial was not taken into the flow.

A clean clone of d01196d ran ``.ci/run`` with an empty ``HOME`` in 1 h 13 min 32 s (wall), with
release 1.0's build beside it, and passed.

Release 1.0 in this session
---------------------------

``make final-acq_bank final-acq_top`` (8 threads) rebuilt release 1.0 on a new machine: both final
netlists equal ``views/release-1.0.sha256``. The sign-off command was not run on them.

Layout of the patch with both changes
-------------------------------------

The register comparison lists the arbiter's named wire ``u_arbiter.stream_watched`` as unproven
beside the registers it feeds, and ``cones.py`` stopped on it as no register pin; it now reports
such a wire and leaves its logic to the cones of the registers (6211f3d). The cones then carry 560
gates (215 cuts at released nets), the patch adds 628 cells (4,843.4 um2) and sweeps 223 (221 gates
of the old read path and loss watch, 2 antenna diodes; 2,143.3 um2), and placement packs the four
count-flop clock groups into 23.5 x 24.5 to 42.8 x 21.8 um and sizes 273 new cells before routing
(18 still over 0.5 ns on placement parasitics). The scan chains are 912, 903, 914 and 888 flops.

.. list-table::
   :header-rows: 1

   * - build
     - what happened
     - fix
   * - v
     - the routing step needed 6,404.1 um2 of recovery (5,204.1 um2 over the target before it, and
       the 1,200 um2 kept for repair); 1,256 cells with 3 ns of slack and nets up to 250 um gave
       5,546.6 um2, 314 of them keeping their wires, and the step stopped
     - recovery takes cells with 2 ns of slack and nets up to 400 um
   * - w
     - recovery took 939 cells for 6,408.6 um2, 326 of them keeping their wires. Detailed routing
       went from 10,973 violations to 326 in 18 passes, stayed there and rose to 385 in the next,
       and the run was stopped. At 326: 310 shorts and 14 spacing violations, nearly all between 1,200 and 1,400 um
       in x and 600 and 650 um in y, against bank 3's obstruction and pins (``drain_overrun[3]``)
       and on nets of the patch (``eco1_net_n6774`` and others). The global route had ended with
       congestion (GRT-0115), and its guides for these nets cross the bank's edge
     - read after the stall on ``objects/5_route_recovered.odb``: the nets with the most violations
       join the loss watch's new registers (``u_arbiter.drain_watch_hyp[*]_reg``, placed at y 745 to
       760 um) and carried gates at y 750 to 950 um, just north of bank 3's top edge (y 701.8 um),
       and recovered 1.0 cells of the same region. The stalled violations lie inside the bank's
       outline, where the global route, allowed to end congested, led their guides across the bank's
       met1 to met4 obstruction. Not yet tried: keeping the new cells and the recovery out of a band
       along that edge, or a global route there that may not overflow into the bank
