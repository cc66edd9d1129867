#!/bin/sh
# The routed netlist's clock gate clones are folded onto their gates only
# where they gate alike: a clone whose enable comes from elsewhere or from a
# copied gate with another input, and one whose gate is gone, must stop the
# netlist's writing
set -u
cd "$(dirname "$0")/../.."
database=${1:-build/flow/10_final.odb}
layout=${LAYOUT:-tools/layout}
out=build/checks/cases
mkdir -p "$out"
status=0
for case in enable orphan copy; do
  spoilt=$out/clone_fold_$case.odb
  log=$out/clone_fold_$case.log
  if ! CASE=$case CASE_DATABASE=$database CASE_OUT=$spoilt $layout tests/cases/clone_fold.tcl > "$log" 2>&1; then
    echo "case clone_fold $case: FAIL, the database could not be spoilt (see $log)"
    status=1
    continue
  fi
  NETLIST_DATABASE=$spoilt NETLIST_FILE=$out/clone_fold_$case.v $layout flow/write_netlist.tcl >> "$log" 2>&1
  if grep -qE 'write_netlist: .*(does not reach the net of|is not a clock gate clone of a clock gate)' "$log"; then
    echo "case clone_fold $case: pass, the netlist is not written"
  else
    echo "case clone_fold $case: FAIL, the spoilt clone was folded (see $log)"
    status=1
  fi
  rm -f "$spoilt"
done
exit $status
