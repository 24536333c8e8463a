#!/bin/bash
# The flow's own checks must stop on a constraint that matches nothing, an unconstrained endpoint,
# an illegal macro and an unconnected supply.
set -u
build=$1
failed=0
for case in unmatched_port unconstrained_output macro_in_notch unconnected_supply; do
  log=$build/logs/flow_check_$case.log
  CHECK_DB=$build/9_detail_place.odb CHECK_CASE=$case $PNR_RUN scripts/flow_check_case.tcl > "$log" 2>&1
  status=$?
  line=$(grep "^case $case:" "$log" | tail -1)
  if [ $status -eq 0 ] && [[ "$line" == *": stopped: "* ]]; then
    echo "$line"
  else
    echo "case $case: the flow's check did not stop it (exit $status)"
    tail -5 "$log"
    failed=1
  fi
done
exit $failed
