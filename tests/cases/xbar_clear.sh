#!/bin/sh
# The crossbar test's checks on bad inputs: tests/cases/xbar_clear.sh
# Each case runs the crossbar unit test on a changed copy of the RTL, or
# with the checker's bound one cycle too small, and must see the test fail
# with its own line:
#   slack       +slack=1: a wait passes the bound
#   buffered    a clear is taken while a word of its row is buffered
#   no_drop     a write of the held row leaves the clear held, whose zero
#               word then overwrites the new link word
#   no_urgency  a clear under clear_press never holds the reads back
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=${TEST_BUILD:-$root/build}/cases/xbar
mkdir -p "$out"
status=0
while IFS='|' read -r case pattern replace expected; do
  rtl=$out/rtl_$case
  rm -rf "$rtl"
  cp -r "${RTL_DIR:-rtl}" "$rtl"
  args=
  if [ "$case" = slack ]; then
    args=+slack=1
  else
    sed -i "s/$pattern/$replace/" "$rtl/rbm_xbar.sv"
    if cmp -s "${RTL_DIR:-rtl}/rbm_xbar.sv" "$rtl/rbm_xbar.sv"; then
      echo "case xbar_$case: FAIL, the change does not apply to rbm_xbar.sv"
      status=1
      continue
    fi
  fi
  log=$out/$case.log
  RTL_DIR=$rtl TEST_BUILD=$out/build_$case tests/units/core/run.sh xbar $args > "$log" 2>&1
  code=$?
  if [ $code -eq 0 ]; then
    echo "case xbar_$case: FAIL, the crossbar test passed (see $log)"
    status=1
  elif ! tail -n 8 "$log" | grep -q '^XBAR FAIL' || ! grep -q -- "$expected" "$log"; then
    echo "case xbar_$case: FAIL, the test failed without \"$expected\" (see $log)"
    status=1
  else
    echo "case xbar_$case: PASS, the test failed with: $(grep -m 1 -- "$expected" "$log")"
  fi
done <<CASES
slack|||ERROR free waited 1 counted cycles (bound 0)
buffered|\&\& !slot_hit;|\&\& 1'b1;|ERROR clear case: clear taken while its row is buffered
no_drop|(push \&\& push_row == clear_held_row)|1'b0|link 00000000, expected
no_urgency|age == 2'(CLEAR_PATIENCE) \&\& clear_press|1'b0|ERROR clear case: urgent clears do not drain
CASES
exit $status
