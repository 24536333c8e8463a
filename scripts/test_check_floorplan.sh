#!/bin/bash
# The floorplan check must fail on a placed design whose disp_valid pin was moved to the west edge.
set -u
build=$1
log=$build/logs/check_floorplan_bad_pin.log

CHECK_DB=$build/9_detail_place.odb CHECK_UPDATE=tests/cases/pin_on_wrong_edge.def \
  $PNR_RUN scripts/check_floorplan.tcl > "$log" 2>&1
status=$?

if [ $status -eq 1 ] && grep -q '^check pin_sides FAIL.*disp_valid is at .* off the notch_east edge' "$log"; then
  echo "check_floorplan on tests/cases/pin_on_wrong_edge.def: fails on disp_valid as it should"
  exit 0
fi
echo "check_floorplan on tests/cases/pin_on_wrong_edge.def: exit $status, without the expected pin_sides failure"
sed -n '/^check /,$p' "$log"
exit 1
