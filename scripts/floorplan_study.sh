#!/bin/sh
# Floorplan study: one macro arrangement of the top, from synthesis to global route
#   sh scripts/floorplan_study.sh ARRANGEMENT [FOLDER]
# The arrangement runs in a copy of the checkout under FOLDER (default
# build/study/ARRANGEMENT) with the bank's views and the SRAM views of this
# build, so that several run side by side. Its figures are in
# FOLDER/build/acq_top/reports/5_0_global.rpt and 3_place.rpt.
set -e
arrangement=$1
folder=${2:-build/study/$arrangement}
root=$(pwd)
threads=${THREADS:-4}

rm -rf "$folder"
mkdir -p "$folder/build/acq_bank"
tar --exclude=./build --exclude=./.git -cf - . | tar -xf - -C "$folder"
cp -a build/platform "$folder/build/"
cp -a build/acq_bank/views "$folder/build/acq_bank/"

cd "$folder"
export BLOCK=acq_top THREADS=$threads FLOORPLAN_ARRANGEMENT=$arrangement
mkdir -p build/acq_top/reports
yosys -c flow/synth.tcl > build/acq_top/reports/1_synth.log 2>&1
for stage in floorplan place cts; do
  openroad -no_init -exit flow/$stage.tcl > build/acq_top/reports/$stage.log 2>&1
done
# The congestion heat map and the pictures need a GUI session
xvfb-run -a openroad -gui -no_init flow/study_route.tcl > build/acq_top/reports/5_0_global.log 2>&1
cat build/acq_top/reports/5_0_global.rpt
cd "$root"
