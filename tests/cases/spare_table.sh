#!/bin/sh
# The spare table on bad inputs: tests/cases/spare_table.sh [ROUTED.def]
# Each case spoils a copy of the routed DEF with one sed script, and the
# table must fail with exactly the expected lines, joined by semicolons. A
# missing DEF must fail too.
set -u
cd "$(dirname "$0")/../.."
def=${1:-build/flow/rbm_final.def}
layout=${LAYOUT:-tools/layout}
out=build/checks/cases
mkdir -p "$out"
status=0
while IFS='|' read -r case script expected; do
  log=$out/spare_$case.log
  if [ "$case" = missing ]; then
    spoilt=$out/spare_missing.def
    rm -f "$spoilt"
  else
    spoilt=$out/spare_$case.def
    if ! sed -e "$script" "$def" > "$spoilt" || cmp -s "$def" "$spoilt"; then
      echo "case spare_$case: FAIL, the case does not change $def"
      status=1
      continue
    fi
  fi
  SPARE_DEF=$spoilt SPARE_TABLE=$out/spare_$case.rst $layout scripts/spare_table.tcl > "$log" 2>&1
  code=$?
  found=$(grep '^spare_table: FAIL [^,]' "$log" | sed 's/^spare_table: FAIL //' | paste -sd ';')
  if [ $code -eq 0 ]; then
    echo "case spare_$case: FAIL, the table passed on $spoilt"
    status=1
  elif [ "$found" != "$expected" ]; then
    echo "case spare_$case: FAIL, the table failed otherwise than expected (see $log)"
    status=1
  else
    echo "case spare_$case: PASS, the table failed with: $expected"
  fi
done <<CASES
missing||$out/spare_missing.def does not exist
gated|s/( spare_xbar0_desc_0_dffhqn_1 CLK )//;s/( spare_xbar0_desc_0_dffhqn_0 CLK )/& ( spare_xbar0_desc_0_dffhqn_1 CLK )/|spare_xbar0_desc_0 has no flop on an ungated clock
open|s/( spare_ack_0_dffhqn_1 CLK )//;s/( spare_ack_0_dffhqn_0 CLK )//|spare_ack_0: dffhqn_0 has no clock;spare_ack_0: dffhqn_1 has no clock;spare_ack_0 has no flop on an ungated clock
renamed|s/spare_enqueue_0_/spare_enqueue_9_/g|group spare_enqueue_0 is missing;spare_enqueue_9 is not a group of the settings
CASES
exit $status
