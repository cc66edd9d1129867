#!/bin/sh
# The floorplan check on bad inputs: tests/cases/run.sh [PLACED.def]
# A pin case is a pin table, CASE.tsv, that differs from flow/pin_table.tsv
# in one pin, and CASE.expected holds the pin table failures that
# scripts/check_floorplan.tcl must report for it on the placed design, and no
# others. A design case is a sed script, CASE.sed, that spoils the placed
# DEF, and CASE.expected holds every failure that the check must report on
# the spoilt copy beyond those that it reports on the design itself (which
# make check-floorplan holds to the open items). A case passes when the
# check fails with exactly those lines.
set -u
cd "$(dirname "$0")/../.."
def=${1:-build/flow/rbm_placed.def}
layout=${LAYOUT:-tools/layout}
out=build/checks/cases
mkdir -p "$out"
status=0
# Failures of the design itself
FLOORPLAN_DEF=$def $layout scripts/check_floorplan.tcl > "$out/design.log" 2>&1
grep '^check_floorplan: FAIL [a-z ]*:' "$out/design.log" | sed 's/^check_floorplan: FAIL //' > "$out/design.found"
grep -q '^check_floorplan: \(PASS\|FAIL, \)' "$out/design.log" || {
  echo "cases: the check gave no verdict on $def (see $out/design.log)"
  exit 1
}
for input in tests/cases/*.tsv tests/cases/*.sed; do
  case=$(basename "$input" | sed 's/\.[a-z]*$//')
  log=$out/$case.log
  case $input in
    *.tsv)
      FLOORPLAN_DEF=$def PIN_TABLE=$input $layout scripts/check_floorplan.tcl > "$log" 2>&1
      code=$?
      grep '^check_floorplan: FAIL pin table:' "$log" | sed 's/^check_floorplan: FAIL //' > "$out/$case.found"
      ;;
    *.sed)
      if ! sed -f "$input" "$def" > "$out/$case.def" || cmp -s "$def" "$out/$case.def"; then
        echo "case $case: FAIL, $input does not change $def"
        status=1
        continue
      fi
      FLOORPLAN_DEF=$out/$case.def $layout scripts/check_floorplan.tcl > "$log" 2>&1
      code=$?
      grep '^check_floorplan: FAIL [a-z ]*:' "$log" | sed 's/^check_floorplan: FAIL //' \
        | grep -v -x -F -f "$out/design.found" > "$out/$case.found"
      ;;
  esac
  if [ $code -eq 0 ]; then
    echo "case $case: FAIL, the check passed on $input"
    status=1
  elif ! diff -u "tests/cases/$case.expected" "$out/$case.found" > "$out/$case.diff"; then
    echo "case $case: FAIL, the check failed otherwise than expected (see $out/$case.diff and $log)"
    status=1
  else
    echo "case $case: PASS, the check failed with: $(cat "$out/$case.found" | tr '\n' ' ' | sed 's/ $//')"
  fi
done
exit $status
