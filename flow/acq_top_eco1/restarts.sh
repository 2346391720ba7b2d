#!/bin/sh
# Runs an ECO step in OpenROAD, again while it ends with status 3: a pin
# without access point stopped its detailed routing, and the step wrote that
# pin's net to its access-nets file (flow/acq_top_eco1/eco_procs.tcl,
# route_eco). The next run routes those nets anew. A net named twice, or more
# than six runs, stops the step.
# Usage: restarts.sh STEP_SCRIPT ACCESS_NETS_FILE (BLOCK and THREADS in the environment)
set -u
step=$1
access=$2
rm -f "$access"
export ACCESS_NETS_FILE="$access"
run=1
while :; do
  openroad -no_init -exit "$step"
  status=$?
  if [ "$status" -ne 3 ]; then
    exit "$status"
  fi
  if [ ! -s "$access" ]; then
    echo "restarts: $step ended with status 3 but $access names no net"
    exit 1
  fi
  repeated=$(cut -d' ' -f1 "$access" | sort | uniq -d)
  if [ -n "$repeated" ]; then
    echo "restarts: $repeated still has a pin without access point after it was routed anew"
    exit 1
  fi
  if [ "$run" -ge 6 ]; then
    echo "restarts: $step stopped after $run runs"
    exit 1
  fi
  run=$((run + 1))
  echo "restarts: run $run of $step, with these nets routed anew: $(cut -d' ' -f1 "$access" | tr '\n' ' ')"
done
