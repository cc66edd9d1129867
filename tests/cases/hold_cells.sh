#!/bin/sh
# The hold cell count on bad inputs: tests/cases/hold_cells.sh [PLACED.odb]
# A missing database, a file that is no database and a database before any
# hold repair (the placed one) must each fail the count with its own line.
set -u
cd "$(dirname "$0")/../.."
placed=${1:-build/flow/5_placed.odb}
layout=${LAYOUT:-tools/layout}
out=build/checks/cases
mkdir -p "$out"
status=0
while read -r case database expected; do
  log=$out/hold_$case.log
  HOLD_DATABASE=$database $layout scripts/count_hold_cells.tcl > "$log" 2>&1
  code=$?
  found=$(grep '^count_hold_cells: FAIL' "$log")
  if [ $code -eq 0 ]; then
    echo "case hold_$case: FAIL, the count passed on $database"
    status=1
  elif [ "$found" != "count_hold_cells: FAIL $expected" ]; then
    echo "case hold_$case: FAIL, the count failed otherwise than expected (see $log)"
    status=1
  else
    echo "case hold_$case: PASS, the count failed with: $expected"
  fi
done <<CASES
missing build/checks/cases/missing.odb build/checks/cases/missing.odb does not exist
text tests/cases/pin_extra.tsv cannot read tests/cases/pin_extra.tsv: ORD-0054
unrepaired $placed no hold cell in $placed
CASES
exit $status
