#!/usr/bin/env bash
# Four-state reset simulation of the flat gate-level design in Icarus: fourstate_sim.sh [--break]
set -uo pipefail

fail() {
  echo "FOURSTATE SIM FAIL: $*"
  exit 1
}

break_reset=0
while [ $# -gt 0 ]; do
  case $1 in
    --break) break_reset=1; shift ;;
    *) fail "unknown option $1" ;;
  esac
done

for tool in yosys iverilog vvp timeout perl; do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done
kit=${PDK_ROOT:-}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
srams=(tb/models/acq_sram_model.sv tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv
  tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv)
# The design description and work folder of another build of the top, such as an ECO's
design=${FOURSTATE_DESIGN:-designs/acq_top.json}
export FOURSTATE_DESIGN=$design
for file in $kit/sky130_fd_sc_hd.v $kit/primitives.v "${srams[@]}" tests/cases/fourstate_symbols.hex $design; do
  [ -f $file ] || fail "$file is missing"
done

work=${FOURSTATE_WORK:-build/fourstate}
mkdir -p $work
start=$(date +%s)

# Flat netlist, again whenever the RTL or the synthesis script changed
netlist=$work/acq_top_flat.v
inputs=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $design) \
  || fail "$design unreadable"
sha256sum $design scripts/fourstate_synth.tcl $inputs > $work/inputs.new || fail "RTL files missing"
if [ ! -f $netlist ] || ! cmp -s $work/inputs.new $work/inputs.sha256; then
  rm -f $netlist $work/inputs.sha256
  FOURSTATE_NETLIST=$netlist timeout 1200 yosys -c scripts/fourstate_synth.tcl > $work/synth.log 2>&1 \
    || fail "synthesis, see $work/synth.log"
  mv $work/inputs.new $work/inputs.sha256
fi
synthesized=$(date +%s)

# The bad input: lock control 0's locked register loses its reset
simulated=$netlist
run=fourstate
if [ $break_reset -eq 1 ]; then
  run=fourstate_break
  simulated=$work/acq_top_flat_break.v
  perl -0pe 's/(\\u_lock0\.locked_reg\s*\([^;]*?\.RESET_B\()[^)]*\)/${1}1\x27b1)/' $netlist > $simulated
  [ $(diff $netlist $simulated | grep -c '^>') -eq 1 ] || fail "--break found no reset on u_lock0.locked_reg"
fi

# Kit cell models with a unit delay in every register, so that a clock
# gate's latch, which closes at the rising edge, never takes an enable that
# changed on that same edge.
timeout 600 iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -Wno-timescale -s acq_fourstate_tb -o $work/$run.vvp \
  tb/acq_fourstate_tb.sv $simulated "${srams[@]}" $kit/primitives.v $kit/sky130_fd_sc_hd.v > $work/$run.compile.log 2>&1 \
  || fail "compile, see $work/$run.compile.log"
timeout 900 vvp -n $work/$run.vvp > $work/$run.log 2>&1
status=$?
cat $work/$run.log
[ $status -eq 0 ] || fail "simulation ended with status $status"
grep -q "^FOURSTATE PASS" $work/$run.log || fail "unknown control outputs, see $work/$run.log"
finished=$(date +%s)
echo "FOURSTATE SIM PASS: synthesis $(( synthesized - start )) s, simulation $(( finished - synthesized )) s"
