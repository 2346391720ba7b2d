# Quarteira-ACQ

Quarteira-ACQ is the blind code-rate, puncture and phase acquisition unit of a four-carrier satellite
demodulator. For each carrier it counts parity-check violations of all 92 hypotheses (DVB-S K=7 code at
rates 1/2 to 7/8, every puncture alignment, four phases) over 512-symbol windows, locks to the clear
winner, and replays the carrier's buffered symbols de-rotated and depunctured to the Viterbi decoder at
one pair per cycle. It is built in sky130 (sky130_fd_sc_hd) for 80 MHz at ss, 1.60 V, 100 C, as an
L-shaped top level `acq_top` with four hardened channel banks `acq_bank`, six SRAMs, memory BIST and
scan.

![acq_bank routed layout](doc/images/acq_bank.png)

*The routed channel bank, 345 x 691 um, metal layers (`scripts/layout_picture.py` on
`build/acq_bank/6_final.gds` of run 025).*

![acq_top routed layout](doc/images/acq_top.png)

*The routed top of run 033, 3,179 x 2,391 um with the Viterbi decoder's notch at the northeast,
metal layers (same script on its `6_final.gds`).*

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the bank's integration notes in
[doc/integration.rst](doc/integration.rst), and the plan's review in
[doc/design_review.rst](doc/design_review.rst). Runs are listed in [runs/runs.csv](runs/runs.csv)
with a record of each run that decided something.

## Status

Not signed off. The channel bank passes a whole sign-off run (SIGNOFF PASS, recorded as run 025 in
`runs/signoff.csv`, and again on this session's rebuild with the same figures). The top is routed,
repaired on its own extraction by a post-route ECO stage that first routes detoured nets again,
streamed to GDS and run through the whole sign-off command (run 033). Every check passes except
clocks, where 18 register clock pins on leaves that span a replay SRAM slew 303 ps at tt against
150 ps; slack in every mode and corner, electrical, antenna, IR, DRC and LVS pass. Flat timing across
both levels meets setup and hold and misses its bank-boundary skew budget at ss (590 ps against
250 ps). Open items stand in `signoff/pending`.

**RTL freeze.** The RTL, bench and model are frozen at 76a661d, the last commit that changed
`rtl/`, `tb/` or `model/`. No report since has called for an RTL change: the top's misses are in its
clock tree and its routing. Any later RTL change needs a reason from a report, a review or a failing
test. Coverage runs in every whole sign-off run of both levels (the `coverage` check) and passes.

Figures of run 033 come from the flow at df8c532, with the ECO and final stages run by hand on
run 030's routed database (runs/033). `make signoff` has not yet rebuilt them from a clean checkout.

| target | specification | measured | run, commit |
|---|---|---|---|
| bank sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | 025 at 4362d46; rebuilt at a003caf, same figures |
| top sign-off | SIGNOFF PASS | FAIL on clocks only (29 checks pass): clock pin slew 303 ps at tt against 150 (18 pins); slack, electrical, antenna, IR, DRC and LVS pass | 033 at df8c532 |
| core clock at ss, 1.60 V, 100 C | 12.5 ns, 300 ps setup uncertainty, 5% OCV | bank +3.026 ns setup at ss, +0.094 ns hold at ff; top: +1.622 ns setup, +0.025 ns hold, every mode and corner (sign-off, extracted) | bank 025; top 033 |
| flat timing across the hierarchy | bank-boundary skew at most 250 ps | setup +1.244 ns, hold +0.025 ns, SRAM read paths met; skew 482 to 590 ps at ss (fail), 154 to 196 ps at ff | 033 (sign-off outputs) at df8c532 |
| placed slack at ss, within 5% of the period | at least -0.625 ns | bank +3.215 ns (flow SDC); top -1.161 ns with the flow SDC's free `test_mode` into the banks, +1.501 ns in func and bist on the previous outline | bank 008; top 026, 014 |
| throughput | one pair per cycle per carrier | 1000 pairs per 1,000 cycles, lowest carrier | bench `test=workload`, sign-off 025 |
| lock decision | within 256 cycles of a window's last symbol | 213 cycles | bench `test=workload`, sign-off 025 |
| MBIST run | under 40,000 cycles | 10,297 cycles | bench `test=bist`, sign-off 025 |
| cells, first synthesis | about 16,000 per bank and at the top | bank 9,122, top 14,301 without its banks | 025, 026 |
| hypothesis slots | 46 to 96, 92 planned | 92 | `rtl/acq_pkg.sv` |
| utilization | 45% top, 50% bank | bank 49.04% final; top 44.99% final, 44.27% placed | 025; 033; 026 (`make floorplan-check`) |
| outline | L at 45% top, 50% bank | bank 345.46 x 690.92 um; top 3,179.06 x 2,390.88 um, notch 1,421.40 x 946.56 um | doc/spec.rst, Floorplan |
| bank port-register spread | 100 ps | 13.8 ps at ss, 6.5 ps at ff | `scripts/bank_port_skew.tcl` on run 025 |
| static IR drop | 2% top, 1% bank | bank 0.009%; top 0.58% | 025; 033 |
| power | | bank 12.03 mW; top 158.9 mW with each SRAM at its 10 mW estimate | 025; 033 |
| scan | 4 chains per level, at most 1,000 flops | bank 4 x 519 to 520, top 4 x 887 with a lockup latch in chain 3 | `doc/scan_map_*.txt` |
| scan shift and four-state reset simulations | every chain shifts; no unknown control output | pass on both final levels (run 033 and the rebuilt bank); pass on the flat gate netlist | `make scan-sim-* SCAN_STAGE=6_final`, `make fourstate` |
| mutants | 26 of 30, 14 of 20 in control | top 27/30 and 17/20, bank 27/30 and 15/20 | sign-off 033, 025 |
| coverage | 90% lines and branches | top 99.0% and 98.8%, bank 96.6% and 98.2% | sign-off 033, 025 |

What is open on the top, each with its figure in `signoff/pending`: the clock pin slew on the leaves
of the depuncture and BIST collar gates, and the bank pins' clock balance, which the routing stage
struck before the ECO shortened the bank clock trunk. `make signoff` and `make release` have not yet
run end to end from a clean checkout; each stage they call has run this session.

The bank's estimate of 16,000 cells was far above what its structure needs: twenty shared syndrome
formers feed 92 counters, and the bank synthesizes to about 9,100 cells with all 92 slots, the most
that serve a hypothesis. The planned size is corrected to the measured one, and the outline follows
it (doc/spec.rst, Floorplan).

## Building and testing

Tools needed: the `signoff` command (the project's sign-off), OpenROAD and OpenSTA, Yosys with
read_slang, Verilator, Icarus Verilog, KLayout, Python 3, GNU make, and sky130A in `$PDK_ROOT`.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's tests, checks the generated constants, runs `signoff run --only
lock,design,bench,mutants` on both levels, builds the bank through placement and the top through
placement, runs `signoff run --early` on both, and holds the placed levels to the floorplan and scan
targets with `scripts/check_floorplan.tcl` (and shows that check failing on each bad input).

The top's final stage reads a post-route ECO (`flow/eco.tcl`, database `build/acq_top/5_1_eco.odb`)
that repairs slew, setup and hold on the routed top's own extraction and reroutes only the nets it
changed.

Other targets: `make final-acq_bank`, `make views-acq_bank`, `make place-acq_top`,
`make scan-map-acq_bank`, `make scan-sim-acq_bank`, `make fourstate`. Make `build/` a link to a folder
outside the checkout before a long run.
