#!/bin/sh
# The floorplan check on bad inputs: tests/cases/run.sh [PLACED.def]
# Each case is a pin table, CASE.tsv, that differs from flow/pin_table.tsv
# in one pin, and CASE.expected, the pin table failures that
# scripts/check_floorplan.tcl must report for it on the placed design, and no
# others. A case passes when the check fails with exactly those lines.
set -u
cd "$(dirname "$0")/../.."
def=${1:-build/flow/rbm_placed.def}
layout=${LAYOUT:-tools/layout}
out=build/checks/cases
mkdir -p "$out"
status=0
for table in tests/cases/*.tsv; do
  case=$(basename "$table" .tsv)
  log=$out/$case.log
  FLOORPLAN_DEF=$def PIN_TABLE=$table $layout scripts/check_floorplan.tcl > "$log" 2>&1
  code=$?
  grep '^check_floorplan: FAIL pin table:' "$log" | sed 's/^check_floorplan: FAIL //' > "$out/$case.found"
  if [ $code -eq 0 ]; then
    echo "case $case: FAIL, the check passed on $table"
    status=1
  elif ! diff -u "tests/cases/$case.expected" "$out/$case.found" > "$out/$case.diff"; then
    echo "case $case: FAIL, the check failed otherwise than expected (see $out/$case.diff and $log)"
    status=1
  else
    echo "case $case: PASS, the check failed with: $(cat "$out/$case.found")"
  fi
done
exit $status
