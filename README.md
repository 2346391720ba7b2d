# Quarteira-ACQ

Quarteira-ACQ is the blind code-rate, puncture and phase acquisition unit of a four-carrier satellite
demodulator. For each carrier it counts parity-check violations of all 92 hypotheses (DVB-S K=7 code at
rates 1/2 to 7/8, every puncture alignment, four phases) over 512-symbol windows, locks to the clear
winner, and replays the carrier's buffered symbols de-rotated and depunctured to the Viterbi decoder at
one pair per cycle. It is built in sky130 (sky130_fd_sc_hd) for 80 MHz at ss, 1.60 V, 100 C, as an
L-shaped top level `acq_top` with four hardened channel banks `acq_bank`, six SRAMs, memory BIST and
scan.

## Releases

**Release 1.0** is commit 96f4292; its notes are [doc/release_notes.rst](doc/release_notes.rst). Its
layouts, netlists and parasitics are those of run 042 (record [runs/042-top-boundary-trim.rst](runs/042-top-boundary-trim.rst)),
built from the flow of 7cc18d4, and a clean checkout of 7cc18d4 reproduced them in run 043
([runs/043-release-clean-checkout.rst](runs/043-release-clean-checkout.rst)) with SIGNOFF PASS on both
levels under the release bars. Its top breaks the antenna rule in the GDS on 17 nets, which the
sign-off command's antenna check passed because OpenROAD took the kit's antenna diodes for gates
([runs/050-antenna-diode-gate-area.rst](runs/050-antenna-diode-gate-area.rst)). Release 1.0's top is
therefore not to be integrated as it stands.

**The 1.0 top as this checkout builds it** (`make final-acq_top`, build 050 from the flow of 5e269b9)
has the same netlist before routing and the same bank, and the antenna repair now sees the true ratios:
2,910 antenna diodes, no net over the limit in `check_antennas` or in a measurement of the whole GDS
with the macros' own metal and transistors. The whole sign-off command gives it SIGNOFF PASS (32 checks,
setup +0.999 ns at ss and hold +0.050 ns at ff, extracted), and it misses one target of the project's
own checks: the L core's utilization is 45.027% against 45%, since the diodes added 1,919 um2.
`views/acq_top/` and `views/release-1.0.sha256` hold build 050's views. The bank is release 1.0's, byte
for byte, and passed the whole sign-off command again in this build (SIGNOFF PASS, 30 checks).

**Release 1.1 is not signed off.** It adds the lock-loss counts `LOSS_COUNT<c>` (doc/interface.rst,
Lock-loss counts) and repairs the loss check's choice of windows (doc/spec.rst, Scoring and lock) as
one functional ECO on 1.0's routed top, with spare cells in each logic region
([runs/044-eco1-loss-count.rst](runs/044-eco1-loss-count.rst) to
[runs/049-eco1-clock-sinks-on-leaves.rst](runs/049-eco1-clock-sinks-on-leaves.rst)). Both changes are in
the patches under `eco/acq_top_eco1/`, and their bench tests pass on the patched RTL. The committed
figures and views of 1.1 are run 049's build, from the flow of fb2745e (`make
final-acq_top_eco1`): the ECO removes 1.0's antenna diodes that the rule does not need to pay for its
area, hangs the new registers on 1.0's nearest clock leaves, and ends at 44.995% of the core, with
setup +1.072 ns (func, ss) and hold +0.051 ns (ff) in the final stage. The whole sign-off command on
that build gives SIGNOFF OPEN: 32 checks pass, DRC, LVS, clocks, equivalence with the patched RTL,
the frozen start and the rebuilt views among them, with setup +1.057 ns and hold +0.049 ns
(sign-off, extracted). Only `goals` (cells added, nets routed again) stayed open there, a goal of
the ECO's own that five builds have missed. Build 049 edits run 042's top, so it carries the same
antenna fault (19 nets over the limit in the GDS, the worst `u_bank0/sym_sign_q` at 14,501 on met3
against 5,785), and its diode removal judged with the same wrong model. `make final-acq_top_eco1`
now starts from build 050's top with the corrected cell LEF. Build 051 is that ECO build
([runs/051-eco1-diode-name-holders.rst](runs/051-eco1-diode-name-holders.rst)): its first two tries
stopped in the ECO's antenna rounds, on the way new diodes are kept from taking a standing diode's
name, and the third passed the routing step with no router or antenna violation; its repair, final stage and
sign-off have not run to their end yet. 1.1's layout is open.

What is closed:

- Release 1.0: both levels pass the whole sign-off command (its antenna check with the kit's diode
  model, see above), with the release bars in run 043's clean checkout, and the project's own checks pass (scan shift through all 20 chains, four-state reset,
  floorplan and scan check, bank port-register spread, flat timing with 109 to 178 ps of
  bank-boundary skew against 250 ps).
- Build 050's top, the 1.0 netlist with the antenna repair on the corrected diode model
  ([runs/050-antenna-diode-gate-area.rst](runs/050-antenna-diode-gate-area.rst)): the whole sign-off
  command passes 32 checks (antenna, DRC and LVS among them), a measurement of its GDS with the
  macros' own metal finds no net over the limit (the closest at 0.88 of it), and the project's own
  checks pass except utilization: scan shift through all 20 chains, four-state reset, and flat timing
  (setup +0.883 ns, hold +0.050 ns, bank-boundary skew at most 232.4 ps at ss).
- The bench reads every carrier's `CARRIER_STATUS` right after each core reset of `test=resets`, and
  a conjugation bit set with no lock since the reset fails it. A lost reset of
  `conjugation_unresolved` in `rtl/acq_lock_control.sv` now fails both seeds of that run.
- The review of 1.0 (doc/design_review.rst, E1 to E3): the hand-off SDCs in `views/` now stand
  alone, one a mode and corner with every budget resolved, each checked in OpenSTA against the
  original constraints (E1, on 1.1's top too); releases are named by commit (E2); the ECO pays for
  its logic and a spare set in each of the top's eight logic regions inside the frozen outline, and
  doc/handoff.rst lists the spares and the 298 um2 left (E3).
- The ECO's function and layout with both changes (run 049): the whole sign-off command passes 32
  checks on it: bench, coverage, mutants, gate-level runs, equivalence with the patched RTL and its
  synthesis (`equiv`, `rtl`), the frozen start (only the 221 swept gates removed, no cell moved),
  placement, routing, antenna (with the kit's diode model, see What is open), DRC, LVS, power, IR
  drop, slack in every mode and corner, clocks
  (port-register skew and clock slew), electrical, crossings, faults and the rebuilt views. The
  project's own checks on the ECO's top pass: scan shift through all 20 chains, four-state reset,
  floorplan and scan check (44.995% of 45%), the saturation run, and flat timing with the 1.0 banks
  (setup +0.505 ns, hold +0.049 ns, bank-boundary skew within 250 ps, the worst -242.4 ps at ss).
  Release 1.1's views are in `views/acq_top_eco1/` and `views/release-1.1.sha256`, written from
  build 049.

What is open:

- Release 1.1's layout (build 049) breaks the antenna rule on 19 nets, as run 042's top did on 17,
  although `check_antennas` passed them: the kit's LEF gives the antenna diode a gate area, so the
  checker took each added diode for a gate as well
  ([runs/050-antenna-diode-gate-area.rst](runs/050-antenna-diode-gate-area.rst)). The flow now reads
  a run-time cell LEF without it, and build 050's top passes. The ECO's rebuild on build 050's top
  (build 051) has not reached its final stage (`signoff/pending`, `acq_top_eco1:antenna`).
- The top of build 050 stands at 45.027% of its L core against the 45% target (`signoff/pending`,
  `floorplan`): the 660 more diodes that the true ratios need cost 1,919 um2, and no cell was
  downsized to pay for them.
- Release 1.1 is not signed off (`signoff/pending`, run 049's figures). The ECO's goals on cells
  added (909 against 802) and nets routed again (5,201 against 3,000) are missed: the repair after
  routing adds long-wire, hold and slew buffers on the patch's spread nets, and the nets of the
  downsized cells, of the removed diodes and of the repair's changes are routed again. Runs 044 to
  049 missed them by different routes, so they stay listed with their figures and causes. Bank 2's
  flat boundary skew at ss (-242.4 ps) is within 8 ps of its 250 ps budget.
  The repair step's first detailed route stops on a reset pin without access point (`DRT-1231`,
  `u_replay2.u_reader.active_reg/RESET_B`) and is run again by `flow/acq_top_eco1/restarts.sh`.
  The repair step also left the channel between bank 0 and bank 1 without fill, which the fill step
  `5_2_fill` mends. Neither cause is known.
- The review's C4 is done only in part: the tree is still balanced at the clock stage, on global routes
  and in the ECO, and the 1.0 ECO still splits wide clock nets, re-hangs long feeds, repeats the SRAM
  clock pins' wires and trims the registers that face the banks (run 042).
- Known limits of the hand-off notes: power is measured at tt only; the SRAMs have typical views only;
  no capture patterns or fault coverage; no simulation with cell delays; the faulted BIST run cannot
  tell apart two replay SRAMs' results.

![acq_bank routed layout](doc/images/acq_bank.png)

*The routed channel bank of run 039 (unchanged since), 345 x 691 um, metal layers (`scripts/layout_picture.py` on
`build/acq_bank/6_final.gds`).*

![acq_top routed layout](doc/images/acq_top.png)

*The routed top of build 050, 3,181 x 2,394 um with the Viterbi decoder's notch at the northeast and
the score SRAMs in the north of the west leg, metal layers (same script on its `6_final.gds`).*

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the hand-off notes for chip integration in
[doc/handoff.rst](doc/handoff.rst), the bank's integration notes in
[doc/integration.rst](doc/integration.rst), and the plan's and the closure's review in
[doc/design_review.rst](doc/design_review.rst). Runs are listed in [runs/runs.csv](runs/runs.csv)
with a record of each run that decided something.

**RTL freeze.** The RTL is frozen. The last commit that changed `rtl/` is c020993 (this page said
76a661d until run 042, a bench commit after it). The bench changed after it for the surviving mutants
(1f169c4), for Icarus (de0acd6) and for a faulted BIST run whose two score SRAMs fail on port 1 alone
(run 042), and found no RTL bug. Any later RTL change needs a reason from a report, a review or a
failing test.

Figures: the bank is run 039's (signed off again in run 041, and with the release bars in run 042;
its netlist is unchanged in build 050, which passed the sign-off command again); the top's are run
042's unless a row names build 050, the antenna repair of run 050 from the flow of 5e269b9. Bank rows
name the run that measured them.

| target | specification | measured | run |
|---|---|---|---|
| bank sign-off | SIGNOFF PASS | SIGNOFF PASS with the release bars (`--release`) | 042 and 043 (bank of 039) |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 32 checks; with the release bars in the clean checkout; build 050: SIGNOFF PASS, 32 checks | 042 (`--record`), 043 (`--release`), 050 (`--record`) |
| core clock at ss, 1.60 V, 100 C | 12.5 ns, 300 ps setup uncertainty, 5% OCV | bank +2.735 ns setup at ss, +0.095 ns hold at ff; top +1.072 ns setup at ss, +0.050 ns hold at ff, every mode (sign-off, extracted); build 050's top +0.999 ns and +0.050 ns | 041 bank, 042 top, 050 |
| placed slack at ss, within 5% of the period | at least -0.625 ns | bank func +4.272, shift +18.022 ns; top func +1.401, shift +8.250, bist +1.401 ns (`3_place.rpt`, mode SDCs) | 039 bank, 042 top |
| final slack in the flow's own report | | top func +1.058, shift +3.015, bist +1.177 ns setup at ss; hold +0.050 ns at ff | 042 (`6_final.rpt`) |
| flat timing across the hierarchy | bank-boundary skew at most 250 ps | setup +0.873 ns, hold +0.050 ns, SRAM read paths met; worst pair at ss: bank 0 +109 ps, bank 1 +162, bank 2 +178, bank 3 -170 (38 to 62 ps at ff); bank insertion 2,580 ps at ss against the flow's 2,580. Build 050: setup +0.883 ns, hold +0.050 ns, worst pair at ss bank 0 +81.0, bank 1 -232.4, bank 2 +184.2, bank 3 -162.4 ps | 042, 050 |
| throughput | one pair per cycle per carrier | 1000 pairs per 1,000 cycles, lowest carrier | bench `test=workload`, sign-off 042 |
| lock decision | within 256 cycles of a window's last symbol | 213 cycles | bench `test=workload`, sign-off 042 |
| MBIST run | under 40,000 cycles | 10,297 cycles, also on the final netlist (`gatesim`) | bench `test=bist`, sign-off 042 |
| cells, first synthesis | about 16,000 per bank and at the top | bank 9,122, top 15,294 without its banks | 042 |
| hypothesis slots | 46 to 96, 92 planned | 92 | `rtl/acq_pkg.sv` |
| utilization | 45% top, 50% bank | bank 49.43%, top 44.996% of its L core, final layouts; build 050's top 45.027%, a miss (`signoff/pending`) | 042, 050 (floorplan check on the final databases) |
| bank cell spread | every quarter of the core in use | quarters 42.9% to 49.6% cell density | 042 (floorplan check, item `spread`) |
| outline | L at 45% top, 50% bank; die area at most 7,650,000 and 240,000 um2 | top 3,181.36 x 2,393.60 um (7,614,903 um2), notch 1,422.32 x 949.28 um; bank 345.46 x 690.92 um (238,685 um2) | 042 (`goals`) |
| bank port-register spread | 100 ps | 14.3 ps at ss (mean 2.654 ns with the bank SDC's `buf_2` drive), 8.0 ps at ff (mean 1.020 ns) | 042 (`scripts/bank_port_skew.tcl`) |
| static IR drop | 2% top, 1% bank | bank 0.0086%, top 0.568%; build 050's top 0.569% | 041 bank, 042 top, 050 |
| power at tt | | bank 12.29 mW; top 161.04 mW with each SRAM at its 10 mW estimate; build 050's top 161.14 mW | 041 bank, 042 top, 050 |
| scan | 4 chains per level, at most 1,000 flops | bank 4 x 519 to 520, top 4 x 887 with a lockup latch in chain 3 | `doc/scan_map_*.txt` from 042 |
| release 1.1 top (ECO) sign-off | SIGNOFF PASS | SIGNOFF OPEN, 32 checks pass (DRC, LVS, clocks, equiv, frozen, rebuilt among them); `goals` open on cells added (909 against 802) and nets routed again (5,201 against 3,000); setup +1.057 ns at ss, hold +0.049 ns at ff (sign-off, extracted); utilization 44.995%; flat timing passes, bank-boundary skew at most 242.4 ps at ss | 049 (flow of fb2745e) |
| scan shift and four-state reset simulations | every chain shifts; no unknown control output | pass on both final levels: 20 chains in 2,294 shift cycles, the bank alone in 1,560; four-state pass | 042, 050 |
| mutants | 26 of 30, 14 of 20 in control | top 29/30 and 19/20, bank 29/30 and 16/20 | 042 top, 041 bank (doc/mutants.rst) |
| coverage | 90% lines and branches | top 99.0% and 98.8%, bank 96.6% and 98.2% | 042 top, 041 bank |
| project faults | each fails a check | 4 of 4 caught, and 1 more at a release only | 042 (`faults`) |

The bank's estimate of 16,000 cells was far above what its structure needs: twenty shared syndrome
formers feed 92 counters, and the bank synthesizes to about 9,100 cells with all 92 slots, the most
that serve a hypothesis. The planned size is corrected to the measured one, and the outline follows
it (doc/spec.rst, Floorplan).

## Building and testing

Tools needed: the `signoff` command (the project's sign-off), OpenROAD and OpenSTA, Yosys with
read_slang, Verilator, Icarus Verilog, SymbiYosys with Yices, KLayout, Python 3, GNU make, and sky130A
in `$PDK_ROOT`. The floorplan study (`scripts/floorplan_study.sh`) and the placement pictures also
need `xvfb-run`.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's tests, checks the generated constants, shows the worst-path excerpt failing on a
bad report, runs the mutant equivalence proofs (`make formal`), runs `signoff run --only
lock,design,bench,mutants,coverage` on both levels and on the ECO's top on its patched copy, runs the
ECO's lock-loss test at 46 hypothesis slots (`make eco1-bench-slots46`), builds
the bank to its final layout and views (the top's floorplan reads its abstract and Liberty) and the
top through placement, runs `signoff run --early` on both placed databases and on the ECO's
synthesized top (its placement is an ECO step on the routed 1.0 top), and holds the placed
levels to the floorplan and scan targets with `scripts/check_floorplan.tcl` (and shows that check
failing on each bad input).

CI takes about 50 minutes (a clean clone of fb2745e with `JOBS=4`, run 049), far over the 20 it
aims at. Most of it is the sign-off runs with mutants and coverage, the ECO's top longest because its
600,000-cycle saturation test also runs under both, and the bank's flow to its views.

The top's final stage reads a post-route ECO (`flow/eco.tcl`, database `build/acq_top/5_1_eco.odb`)
that routes detoured nets again, splits wide clock nets, moves long clock feeds up the tree and
repeats them, balances the clock on the routed top's own extraction, repairs slew, setup and hold,
reroutes only the nets it changed, and then extracts and repairs twice more.

`make signoff` rebuilds every level from a clean checkout: first release 1.0 (`make signoff-1.0`:
both levels to GDS, the sign-off command on each, then `make own-checks`: chain maps, scan shift
simulation, four-state simulation, flat timing, floorplan check on the placed and the final layouts,
the stand-alone SDC checks, bank port-register spread), then the ECO's top (`make final-acq_top_eco1`,
its sign-off, `make own-checks-eco1`). The ECO's build does not yet give SIGNOFF PASS (see
Releases). `make release-1.0` and `make release-1.1` build a release's hand-off views under
`build/release-RELEASE/`: GDS, abstract LEF, Liberty at ss, tt and ff, netlist, SPEF and one
stand-alone SDC a mode and corner; `make handoff-views HANDOFF_RELEASE=1.0` copies the readable ones
into `views/` with the pin tables and the checksums of the rest (`views/release-1.0.sha256`).

The ECO of release 1.1 patches a copy of `rtl/`, `tb/` and `model/` (`make eco1-source`, from
`eco/acq_top_eco1/*.patch`) and edits 1.0's final top in steps: `make synth-acq_top_eco1`, then
`build/acq_top_eco1/{2_cones.json,3_patch.odb,4_place.odb,5_route.odb,5_1_repair.odb,5_2_fill.odb}` and
`make final-acq_top_eco1`.

Other targets: `make final-acq_bank`, `make views-acq_bank`, `make place-acq_top`,
`make scan-map-acq_bank`, `make scan-sim-acq_bank`, `make fourstate`. Make `build/` a link to a folder
outside the checkout before a long run.
