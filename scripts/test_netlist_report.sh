#!/bin/bash
# The netlist report must fail on tests/cases/netlist_rules.v, naming each broken rule.
set -u
report=$1/reports/netlist_rules.txt
mkdir -p "$(dirname "$report")"
python3 scripts/netlist_report.py tests/cases/netlist_rules.v --top limmat_rop --package rtl/rop_pkg.sv \
  --report "$report" > /dev/null
status=$?
missing=0
for rule in "DFFHQx4\*" "DLL\*" "SLVT share" "3 registers in u_stall"; do
  grep -q "^FAIL .*$rule" "$report" || { echo "netlist report: no failure for $rule"; missing=1; }
done
if [ $status -eq 1 ] && [ $missing -eq 0 ]; then
  echo "netlist report on tests/cases/netlist_rules.v: fails on each rule as it should"
  exit 0
fi
echo "netlist report on tests/cases/netlist_rules.v: exit $status"
cat "$report"
exit 1
