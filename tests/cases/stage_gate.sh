#!/bin/sh
# The routed repair's gate on a built database: tests/cases/stage_gate.sh [FINAL.odb]
# It must pass at the floors of flow/settings.tcl, then fail at a setup
# floor of 100 ps and a hold floor of 50 ps, which no layout of the flow
# reaches, with its FAIL line and the error that stops the stage.
set -u
cd "$(dirname "$0")/../.."
database=${1:-build/flow/10_final.odb}
layout=${LAYOUT:-tools/layout}
if [ -z "${SIGNOFF_SDC_PROCS:-}" ]; then
  SIGNOFF_SDC_PROCS=$(dirname "$(realpath "$(command -v signoff)")")/../sdc.tcl
  export SIGNOFF_SDC_PROCS
fi
out=build/checks/cases
mkdir -p "$out"
log=$out/stage_gate.log
if [ ! -f "$database" ]; then
  echo "case stage_gate: FAIL, no database $database"
  exit 1
fi
GATE_DATABASE=$database GATE_SETUP_FLOOR=100 GATE_HOLD_FLOOR=50 $layout tests/cases/stage_gate.tcl > "$log" 2>&1
code=$?
number='-?[0-9]+\.[0-9]'
scene='\([a-z_]+\)'
pass="^repair_routed_gate: PASS setup $number >= [0-9]+ $scene, hold $number >= [0-9]+ $scene ps, [0-9]+ hold cells\$"
fail="^repair_routed_gate: FAIL setup $number < 100 $scene, hold $number < 50 $scene ps, [0-9]+ hold cells\$"
error="repair_routed_gate: slack under the stage's floor, no database written"
if [ $code -eq 0 ]; then
  echo "case stage_gate: FAIL, the layout tool exited 0 (see $log)"
  exit 1
elif ! grep -Eq "$pass" "$log"; then
  echo "case stage_gate: FAIL, no PASS line at the settings' floors (see $log)"
  exit 1
elif ! grep -Eq "$fail" "$log" || ! grep -Fq "$error" "$log"; then
  echo "case stage_gate: FAIL, the gate failed otherwise than expected (see $log)"
  exit 1
fi
echo "case stage_gate: PASS, the gate failed with: $(grep -E "$fail" "$log")"
