#!/bin/sh
# Both mode SDCs, sourced without SIGNOFF_SDC_PROCS and with it naming a
# missing file, must stop with the constraints' own message before their
# first command
set -u
cd "$(dirname "$0")/../.."
out=build/checks/cases
mkdir -p "$out"
status=0
for mode in func shift; do
  for setting in unset missing; do
    log=$out/sdc_procs_${mode}_$setting.log
    script=$out/sdc_procs_$mode.tcl
    printf 'source constraints/%s.sdc\n' "$mode" > "$script"
    if [ $setting = unset ]; then
      env -u SIGNOFF_SDC_PROCS tclsh "$script" > "$log" 2>&1
    else
      SIGNOFF_SDC_PROCS=$out/no_such_procs.tcl tclsh "$script" > "$log" 2>&1
    fi
    if grep -q 'rbm constraints: SIGNOFF_SDC_PROCS must name' "$log"; then
      echo "case sdc_procs $mode $setting: pass, the constraints stop with their message"
    else
      echo "case sdc_procs $mode $setting: FAIL, no message from the constraints (see $log)"
      status=1
    fi
  done
done
exit $status
