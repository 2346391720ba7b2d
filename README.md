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

*The routed top of run 024, on the previous outline of 3,146 x 2,366 um, metal layers (same script on
its `6_final.gds`). The top has since moved to a 3,179 x 2,391 um outline that is placed but not yet
routed.*

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the bank's integration notes in
[doc/integration.rst](doc/integration.rst), and the plan's review in
[doc/design_review.rst](doc/design_review.rst). Runs are listed in [runs/runs.csv](runs/runs.csv)
with a record of each run that decided something.

## Status

Not signed off. The channel bank passes a whole sign-off run on its new outline (SIGNOFF PASS, run
025, recorded in `runs/signoff.csv`). The top reached GDS and a whole sign-off run on its previous
outline (run 024: 26 checks pass; antenna, slack, clocks and electrical fail, and the record is
missing since a failing run is not recorded), and flat timing across both levels failed its skew
budget there (run 022). The top now stands on an outline sized from its measured growth and is routed
and streamed to GDS there (run 028: 0 router and antenna violations, 45.02% of the L core), with no
sign-off run yet. Open items stand in `signoff/pending`.

**RTL freeze.** The RTL, bench and model are frozen at 76a661d, the last commit that changed
`rtl/`, `tb/` or `model/`. No report since has called for an RTL change: the top's misses are in its
clock tree, its routing and one constraint. Any later RTL change needs a reason from a report, a
review or a failing test. Coverage runs in every whole sign-off run of both levels (the `coverage`
check) and passes.

| target | specification | measured | run, commit |
|---|---|---|---|
| bank sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | 025 at 4362d46 |
| top sign-off | SIGNOFF PASS | FAIL on the previous outline: slack -0.039 ns (bist, ss, `scan_in[3]` into the ring node), 23 pins over the slew limit, clock pin slew 263 ps at tt, 1 antenna net; 26 checks pass, DRC and LVS clean | 024 at 71c0916 |
| core clock at ss, 1.60 V, 100 C | 12.5 ns, 300 ps setup uncertainty, 5% OCV | bank +3.026 ns setup at ss, +0.094 ns hold at ff; top -0.039 ns setup, +0.005 ns hold (sign-off, extracted) | bank 025; top 024 |
| flat timing across the hierarchy | bank-boundary skew at most 250 ps | 523 to 614 ps at ss, -0.173 ns setup (top's own extraction, not sign-off outputs) | 022 at 02f49a8 |
| placed slack at ss, within 5% of the period | at least -0.625 ns | bank +3.215 ns (flow SDC); top -1.161 ns with the flow SDC's free `test_mode` into the banks, +1.501 ns in func and bist on the previous outline | bank 008; top 026, 014 |
| throughput | one pair per cycle per carrier | 1000 pairs per 1,000 cycles, lowest carrier | bench `test=workload`, sign-off 025 |
| lock decision | within 256 cycles of a window's last symbol | 213 cycles | bench `test=workload`, sign-off 025 |
| MBIST run | under 40,000 cycles | 10,297 cycles | bench `test=bist`, sign-off 025 |
| cells, first synthesis | about 16,000 per bank and at the top | bank 9,122, top 14,301 without its banks | 025, 026 |
| hypothesis slots | 46 to 96, 92 planned | 92 | `rtl/acq_pkg.sv` |
| utilization | 45% top, 50% bank | bank 49.04% final; top 45.7% final on the previous outline (open), 44.27% placed on the new one | 025; 024; 026 (`make floorplan-check`) |
| outline | L at 45% top, 50% bank | bank 345.46 x 690.92 um; top 3,179.06 x 2,390.88 um, notch 1,421.40 x 946.56 um | doc/spec.rst, Floorplan |
| bank port-register spread | 100 ps | 13.8 ps at ss, 6.5 ps at ff | `scripts/bank_port_skew.tcl` on run 025 |
| static IR drop | 2% top, 1% bank | bank 0.009%; top 0.57% | 025; 024 |
| power | | bank 12.03 mW; top 157 mW, 131.6 mW of it the SRAMs' stand-in | 025; 024 |
| scan | 4 chains per level, at most 1,000 flops | bank 4 x 519 to 520, top 4 x 887 with a lockup latch in chain 3 | `doc/scan_map_*.txt` |
| scan shift and four-state reset simulations | every chain shifts; no unknown control output | pass on both placed levels; pass on the flat gate netlist | `make scan-sim-*`, `make fourstate` |
| mutants | 26 of 30, 14 of 20 in control | top 27/30 and 17/20, bank 27/30 and 15/20 | sign-off 024, 025 |
| coverage | 90% lines and branches | top 99.0% and 98.8%, bank 96.6% and 98.2% | sign-off 024, 025 |

What is open on the top, each with its figure in `signoff/pending`: routing on the new outline with
the clock tree balanced again on global route parasitics (`flow/acq_top/clock_route.tcl`: banks
within 0.14 ns of their facing registers at ss on global routes, run 027, not yet extracted); a repair on extracted parasitics after routing for the long detoured nets
(not yet written); the clock-stage delay cell that drives a long wire to one clock gate (run 026);
the last antenna net; flat timing on sign-off outputs; and `make signoff` and `make release` end to
end.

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

Other targets: `make final-acq_bank`, `make views-acq_bank`, `make place-acq_top`,
`make scan-map-acq_bank`, `make scan-sim-acq_bank`, `make fourstate`. Make `build/` a link to a folder
outside the checkout before a long run.
