#!/usr/bin/env bash
# Scan shift simulation of a level's netlist: scan_shift_sim.sh acq_bank|acq_top [--db FILE] [--bank-db FILE] [--map FILE] [--break TCL]
set -uo pipefail

fail() {
  echo "SCAN SIM FAIL: $*"
  exit 1
}

block=${1:-}
[ "$block" = acq_bank ] || [ "$block" = acq_top ] || fail "level must be acq_bank or acq_top"
shift
database=build/$block/3_place.odb
bank_database=build/acq_bank/3_place.odb
break_script=""
map=""
while [ $# -gt 0 ]; do
  case $1 in
    --db) database=$2; shift 2 ;;
    --bank-db) bank_database=$2; shift 2 ;;
    --map) map=$2; shift 2 ;;
    --break) break_script=$2; shift 2 ;;
    *) fail "unknown option $1" ;;
  esac
done

for tool in openroad iverilog vvp timeout; do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done
kit=${PDK_ROOT:-}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
map=${map:-doc/scan_map_$block.txt}
bank_map=doc/scan_map_acq_bank.txt
for file in $database $map $kit/sky130_fd_sc_hd.v $kit/primitives.v ${break_script:+$break_script}; do
  [ -f $file ] || fail "$file is missing"
done
if [ $block = acq_top ]; then
  for file in $bank_map $bank_database; do
    [ -f $file ] || fail "$file is missing"
  done
fi

work=build/$block/scan_sim${break_script:+_break}
rm -rf $work
mkdir -p $work
start=$(date +%s)

# Netlists from the databases, the level's own after the optional break
write_netlist() {
  local source=$1 netlist=$2 edit=$3
  {
    echo "read_db $source"
    [ -n "$edit" ] && echo "source $edit"
    echo "write_verilog $netlist"
  } > $netlist.tcl
  timeout 300 openroad -no_init -exit $netlist.tcl > $netlist.log 2>&1 || fail "netlist from $source, see $netlist.log"
}
write_netlist $database $work/$block.v "$break_script"
sources=($work/$block.v)
if [ $block = acq_top ]; then
  write_netlist $bank_database $work/acq_bank.v ""
  sources+=($work/acq_bank.v tb/models/acq_sram_model.sv tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv
    tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv)
fi

# Chain lengths by scan port, from the chain maps. A top port that enters a
# bank takes the length of the bank chain behind it.
chain_length() {
  awk -v chain=$2 '$1 == chain && $2 ~ /^scan_in\[/ && $4 ~ /^[0-9]+$/ { print $4 }' $1
}
: > $work/lengths.txt
for chain in 0 1 2 3; do
  length=$(chain_length $map $chain)
  [ -n "$length" ] || fail "$map gives no length for chain $chain"
  echo $length >> $work/lengths.txt
done
if [ $block = acq_top ]; then
  for port in $(seq 4 19); do
    bank_pin=$(awk -v port="scan_in[$port]" '$1 == port && $4 == "scan_out[" substr(port, 9) { print $2 }' $map)
    [ -n "$bank_pin" ] || fail "$map gives no bank chain from scan_in[$port] to scan_out[$port]"
    bank_chain=$(echo $bank_pin | sed -n 's/.*scan_in\[\([0-9]*\)\]$/\1/p')
    length=$(chain_length $bank_map $bank_chain)
    [ -n "$length" ] || fail "$bank_map gives no length for chain $bank_chain"
    echo $length >> $work/lengths.txt
  done
fi

# Kit cell models with a unit delay in every register, so that a register
# behind a clock gate's AND never sees its neighbour's new value in the
# same edge.
timeout 600 iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -Wno-timescale -s acq_scan_tb -P acq_scan_tb.LEVEL=\"$block\" \
  -o $work/scan.vvp tb/acq_scan_tb.sv "${sources[@]}" $kit/primitives.v $kit/sky130_fd_sc_hd.v \
  > $work/compile.log 2>&1 || fail "compile, see $work/compile.log"
timeout 1200 vvp -n $work/scan.vvp +lengths=$work/lengths.txt > $work/sim.log 2>&1
status=$?
cat $work/sim.log
[ $status -eq 0 ] || fail "simulation ended with status $status"
grep -q "^SCAN PASS" $work/sim.log || fail "$block chains, see $work/sim.log"
echo "SCAN SIM PASS: $block in $(( $(date +%s) - start )) s"
