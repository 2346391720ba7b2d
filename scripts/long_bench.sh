#!/usr/bin/env bash
# A bench run too long for the sign-off bench's own runs, alone in Verilator:
#   long_bench.sh DESIGN.json PLUSARGS... (for example designs/acq_top_eco1.json +test=saturation)
set -uo pipefail

fail() {
  echo "LONG BENCH FAIL: $*"
  exit 1
}

[ $# -ge 2 ] || fail "usage: long_bench.sh DESIGN.json PLUSARGS..."
design=$1
shift
command -v verilator > /dev/null || fail "verilator is not on PATH"
[ -f "$design" ] || fail "$design is missing"

# Sources as the design description lists them, with the SRAM models
read -r top files <<< "$(python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
print(design["bench"]["top"], " ".join(design["files"] + design["bench"]["files"]))' "$design")" \
  || fail "$design unreadable"
models="scripts/models/sky130_fd_sc_hd__sdlclkp_2.v tb/models/acq_sram_model.sv tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"
for file in $models $files; do
  [ -f $file ] || fail "$file is missing"
done

# The bench is built again only when a source changed
work=build/long_bench/$(basename "$design" .json)
mkdir -p $work
sha256sum $design $models $files > $work/inputs.new
if [ ! -x $work/obj/bench ] || ! cmp -s $work/inputs.new $work/inputs.sha256; then
  rm -rf $work/obj $work/inputs.sha256
  timeout 1200 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= -j 8 --top-module $top \
    --Mdir $work/obj -o bench $models $files > $work/build.log 2>&1 || fail "build, see $work/build.log"
  mv $work/inputs.new $work/inputs.sha256
fi

# The core clock's period goes last, as the sign-off bench gives it
timeout 600 $work/obj/bench "$@" +period_ns=12.5 > $work/run.log 2>&1
status=$?
# Verilator adds its own report lines, each starting with "- ", after the bench's last line
last=$(grep -v "^- " $work/run.log | tail -n 1)
if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q "BENCH FAIL" $work/run.log; then
  fail "$* ended with status $status: $last (see $work/run.log)"
fi
echo "LONG BENCH PASS: $* on $design"
