#!/bin/bash
# The census must pass on a sign-off's own power table and fail on the same table without its last 1000 lines.
# Usage: test_census.sh NETLIST POWER_TSV WORK_DIR LEF...
set -u
netlist=$1
power=$2
work=$3
shift 3
mkdir -p "$work" || exit 1

if [ ! -r "$netlist" ] || [ ! -r "$power" ]; then
  echo "census test: cannot read $netlist or $power"
  exit 1
fi

python3 scripts/census.py --netlist "$netlist" --power "$power" --lef "$@" --out "$work/census.rst" \
  > "$work/census.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  echo "census test: exit $status on the untouched table $power"
  tail -5 "$work/census.log"
  exit 1
fi

lines=$(wc -l < "$power")
head -n $((lines - 1000)) "$power" > "$work/instances_cut.tsv"
python3 scripts/census.py --netlist "$netlist" --power "$work/instances_cut.tsv" --lef "$@" \
  --out "$work/census_cut.rst" > "$work/census_cut.log" 2>&1
status=$?
if [ $status -eq 1 ] && grep -q '^census: [0-9,]* instances of the netlist are not in the power table' "$work/census_cut.log" \
  && [ ! -s "$work/census_cut.rst" ]; then
  echo "census on $power cut to $((lines - 1000)) of $lines lines: fails on the missing instances, as it should"
  exit 0
fi
echo "census on $power cut to $((lines - 1000)) of $lines lines: exit $status, without the failure on missing instances"
cat "$work/census_cut.log"
exit 1
