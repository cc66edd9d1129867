#!/bin/sh
# The open-item judge of the project's checks (scripts/pending_faults) on
# bad inputs: tests/cases/pending_faults.sh
# Each case gives it a made-up check log, exit status and pending list; the
# first five must fail with their own line, and the last is open.
set -u
cd "$(dirname "$0")/../.."
out=${TEST_BUILD:-build}/cases/pending
mkdir -p "$out"
status=0
fault="utilization: 69.1% is above 65%"
printf 'check_demo: note\ncheck_demo: FAIL %s\ncheck_demo: FAIL, 1 faults in x.def\n' "$fault" > "$out/failed.log"
printf 'check_demo: note\ncheck_demo: PASS x.def\n' > "$out/passed.log"
printf 'check_demo: note\n' > "$out/cut.log"
printf 'check-demo  %s, the reason\n' "$fault" > "$out/row.pending"
printf 'check-demo  utilization: 69.0%% is above 65%%, the reason\n' > "$out/other.pending"
: > "$out/empty.pending"
while IFS='|' read -r case log code list expected; do
  result=$(PENDING=$out/$list scripts/pending_faults check-demo check_demo "$out/$log" "$code" 2>&1)
  verdict=$?
  if [ "$case" = open ]; then
    if [ $verdict -eq 0 ] && echo "$result" | grep -q -- "$expected"; then
      echo "case pending_$case: PASS, $(echo "$result" | tail -n 1)"
    else
      echo "case pending_$case: FAIL, the judge did not find the fault open: $result"
      status=1
    fi
  elif [ $verdict -eq 0 ]; then
    echo "case pending_$case: FAIL, the judge passed: $result"
    status=1
  elif ! echo "$result" | grep -q -- "$expected"; then
    echo "case pending_$case: FAIL, the judge failed without \"$expected\": $result"
    status=1
  else
    echo "case pending_$case: PASS, the judge failed with: $(echo "$result" | grep -m 1 -- "$expected")"
  fi
done <<CASES
unlisted|failed.log|1|empty.pending|no row of check-demo
figure|failed.log|1|other.pending|no row of check-demo
stale|passed.log|0|row.pending|under which nothing fails
cut|cut.log|1|row.pending|without its fault and summary lines
silent|cut.log|0|empty.pending|without its pass line
open|failed.log|1|row.pending|OPEN, 1 faults
CASES
exit $status
