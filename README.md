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

*The routed top of run 038, 3,179 x 2,391 um with the Viterbi decoder's notch at the northeast,
metal layers (same script on its `6_final.gds`).*

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the bank's integration notes in
[doc/integration.rst](doc/integration.rst), and the plan's review in
[doc/design_review.rst](doc/design_review.rst). Runs are listed in [runs/runs.csv](runs/runs.csv)
with a record of each run that decided something.

## Status

Both levels pass the whole sign-off command. The channel bank: SIGNOFF PASS (run 025, and again
from a clean checkout in run 038 with the same figures). The top: SIGNOFF PASS, 30 checks, from a
clean checkout (run 038, figures recorded in `runs/signoff.csv`). Flat timing across both levels
passes (setup, hold, bank-boundary skew, SRAM read paths). `signoff/pending` is empty.

What is not closed: the top's final utilization is 45.01% of its L core against the 45% target
(the post-route ECO's clock split added about 1,000 um2 in run 038), so the outline's layout growth
must be measured again and the outline grown to it; this stop did not do that. `make signoff` and
`make release` ran end to end from a clean checkout (runs/038).

**RTL freeze.** The RTL, bench and model are frozen at 76a661d, the last commit that changed
`rtl/`, `tb/` or `model/`. No report since has called for an RTL change: the top's misses were in its
clock tree and its routing. Any later RTL change needs a reason from a report, a review or a failing
test. Coverage runs in every whole sign-off run of both levels (the `coverage` check) and passes.

Figures of run 038 come from a clean checkout built with `make signoff` at be17e4a (flow of 42bc606;
be17e4a adds only the top's row in `runs/signoff.csv`): both levels to GDS, the sign-off command on
each, flat timing and the project's own checks from the same build. The two commits after it
(bdfb3bd, 66118d0) change comments and share one helper in the ECO's clock split, with the split's
results checked equal on run 038's database; they change the ECO stage's input hash, so the next
`make` reruns the ECO and final stages of the top.

| target | specification | measured | run, commit |
|---|---|---|---|
| bank sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks (7 not applicable) | 025 at 4362d46; 038 at 42bc606, same figures |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks (4 not applicable): slack, clocks (pin slew within 150 ps at tt), electrical, antenna, IR, DRC, LVS, record | 038 at be17e4a |
| core clock at ss, 1.60 V, 100 C | 12.5 ns, 300 ps setup uncertainty, 5% OCV | bank +3.026 ns setup at ss, +0.094 ns hold at ff; top: +1.131 ns setup, +0.024 ns hold, every mode and corner (sign-off, extracted) | bank 025, 038; top 038 |
| flat timing across the hierarchy | bank-boundary skew at most 250 ps | setup +1.159 ns, hold +0.024 ns, SRAM read paths met; skew 92 to 213 ps at ss, 47 to 91 ps at ff | 038 (sign-off outputs) |
| placed slack at ss, within 5% of the period | at least -0.625 ns | bank +3.215 ns (flow SDC); top -1.161 ns with the flow SDC's free `test_mode` into the banks, +1.501 ns in func and bist on the previous outline | bank 008; top 026, 014 |
| throughput | one pair per cycle per carrier | 1000 pairs per 1,000 cycles, lowest carrier | bench `test=workload`, sign-off 025 |
| lock decision | within 256 cycles of a window's last symbol | 213 cycles | bench `test=workload`, sign-off 025 |
| MBIST run | under 40,000 cycles | 10,297 cycles | bench `test=bist`, sign-off 025 |
| cells, first synthesis | about 16,000 per bank and at the top | bank 9,122, top 14,301 without its banks | 025, 026 |
| hypothesis slots | 46 to 96, 92 planned | 92 | `rtl/acq_pkg.sv` |
| utilization | 45% top, 50% bank | bank 49.04% final; top 45.01% final (open: over by 0.01 point), 44.27% placed | 025; 038; 026 (`make floorplan-check`) |
| outline | L at 45% top, 50% bank | bank 345.46 x 690.92 um; top 3,179.06 x 2,390.88 um, notch 1,421.40 x 946.56 um | doc/spec.rst, Floorplan |
| bank port-register spread | 100 ps | 13.8 ps at ss, 6.5 ps at ff | `scripts/bank_port_skew.tcl` on run 025 |
| static IR drop | 2% top, 1% bank | bank 0.009%; top passes (the `ir` check) | 025; 038 |
| power | | bank 12.03 mW; top 159.4 mW with each SRAM at its 10 mW estimate | 025; 038 |
| scan | 4 chains per level, at most 1,000 flops | bank 4 x 519 to 520, top 4 x 887 with a lockup latch in chain 3 | `doc/scan_map_*.txt` |
| scan shift and four-state reset simulations | every chain shifts; no unknown control output | pass on both final levels (run 038); pass on the flat gate netlist | `make scan-sim-* SCAN_STAGE=6_final`, `make fourstate` |
| mutants | 26 of 30, 14 of 20 in control | top 27/30 and 17/20, bank 27/30 and 15/20 | sign-off 033, 025 (both pass in 038) |
| coverage | 90% lines and branches | top 99.0% and 98.8%, bank 96.6% and 98.2% | sign-off 033, 025 (both pass in 038) |

The top's clock is balanced in three places: the clock stage on placement parasitics, the routing
stage on global routes, and the post-route ECO on its own extraction (after it routes again the nets
that detailed routing took far round, and after it splits clock nets that span an SRAM). The ECO's
balance is the one that sign-off sees; the earlier two can be misled by global routes that take a
clock trunk far round (runs 030 and 035).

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
that routes detoured nets again, balances the clock and splits wide clock nets on the routed top's
own extraction, repairs slew, setup and hold, reroutes only the nets it changed, and then extracts
and repairs once more.

`make signoff` rebuilds both levels from a clean checkout to GDS, runs the sign-off command on each
and then the project's own checks (`make own-checks`: chain maps, scan shift simulation, four-state
simulation, flat timing, floorplan check, bank port-register spread). `make release` builds the
hand-off views of both levels under `build/release/`: GDS, abstract LEF, Liberty at ss, tt and ff,
netlist, SPEF and SDC.

Other targets: `make final-acq_bank`, `make views-acq_bank`, `make place-acq_top`,
`make scan-map-acq_bank`, `make scan-sim-acq_bank`, `make fourstate`. Make `build/` a link to a folder
outside the checkout before a long run.
