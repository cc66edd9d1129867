#!/bin/sh
# The clock check with its aims tightened: tests/cases/clock_aims.sh [FINAL.odb [PARASITICS_DIR]]
# A copy of scripts/check_clocks.tcl whose three aim lines ask for less
# than any layout of the flow reaches (insertion 100 ps, skew 10 ps, slew
# 20 ps, for both clocks) must fail at SS in func on every figure by its
# aim, with no figure over its limit, where the check itself passes. A copy
# that allows the SRAM clock pins a lead of 20 ps must fail on that alone.
set -u
cd "$(dirname "$0")/../.."
database=${1:-build/flow/10_final.odb}
parasitics=${2:-build/signoff-full/parasitics}
layout=${LAYOUT:-tools/layout}
if [ -z "${SIGNOFF_SDC_PROCS:-}" ]; then
  SIGNOFF_SDC_PROCS=$(dirname "$(realpath "$(command -v signoff)")")/../sdc.tcl
  export SIGNOFF_SDC_PROCS
fi
out=build/checks/cases/clock_aims
mkdir -p "$out"
rm -f "$out"/*.log "$out"/check_clocks.tcl
for input in "$database" "$parasitics/SS.spef"; do
  if [ ! -f "$input" ]; then
    echo "case clock_aims: FAIL, no $input"
    exit 1
  fi
done

# Only the aims change, each line once
sed -e 's/^set insertion_aims {.*}$/set insertion_aims {core_clk 100 fabric_clk 100}/' \
  -e 's/^set skew_aims {.*}$/set skew_aims {core_clk 10 fabric_clk 10}/' \
  -e 's/^set slew_aim .*$/set slew_aim 20/' scripts/check_clocks.tcl > "$out/check_clocks.tcl"
changed=$(diff scripts/check_clocks.tcl "$out/check_clocks.tcl" | grep -c '^>')
if [ "$changed" -ne 3 ]; then
  echo "case clock_aims: FAIL, $changed lines of the copy differ from the check, not the 3 aim lines"
  exit 1
fi

run() {
  CLOCKS_DATABASE=$database CLOCKS_SPEF=$parasitics/SS.spef CLOCKS_CORNER=SS CLOCKS_MODE=func \
    timeout 600 $layout "$1" > "$2" 2>&1
}

run scripts/check_clocks.tcl "$out/check.log"
code=$?
if [ $code -ne 0 ] || ! grep -q '^check_clocks: PASS func SS$' "$out/check.log"; then
  echo "case clock_aims: FAIL, the check itself does not pass on this layout (see $out/check.log)"
  exit 1
fi

run "$out/check_clocks.tcl" "$out/tightened.log"
code=$?
log=$out/tightened.log
if [ $code -eq 0 ]; then
  echo "case clock_aims: FAIL, the tightened check exited 0 (see $log)"
  exit 1
fi
if grep -q 'over the limit' "$log"; then
  echo "case clock_aims: FAIL, a figure is over its limit (see $log)"
  exit 1
fi
missing=""
for clock in core_clk fabric_clk; do
  for figure in 'insertion delay [0-9.]* ps at .*, over the aim of 100 ps' \
      'skew [0-9.]* ps, over the aim of 10 ps' \
      'slew over the aim of 20 ps at [0-9]* pins, worst [0-9.]* ps at'; do
    grep -q "^check_clocks: FAIL $clock func SS: $figure" "$log" || missing="$missing $clock:${figure%% *}"
  done
done
if [ -n "$missing" ] || ! grep -q '^check_clocks: FAIL func SS, 6 faults$' "$log"; then
  echo "case clock_aims: FAIL, the tightened check failed otherwise than expected, missing:$missing (see $log)"
  exit 1
fi
echo "case clock_aims: PASS, the tightened check failed with:"
grep '^check_clocks: FAIL' "$log" | sed 's/^/case clock_aims:   /'

sed -e 's/^set sram_lead_limit .*$/set sram_lead_limit 20/' scripts/check_clocks.tcl > "$out/check_clocks_lead.tcl"
changed=$(diff scripts/check_clocks.tcl "$out/check_clocks_lead.tcl" | grep -c '^>')
if [ "$changed" -ne 1 ]; then
  echo "case clock_lead: FAIL, $changed lines of the copy differ from the check, not the lead line"
  exit 1
fi
run "$out/check_clocks_lead.tcl" "$out/lead.log"
code=$?
if [ $code -eq 0 ] || ! grep -q '^check_clocks: FAIL core_clk func SS: SRAM clock pin .* ps ahead of the latest register, over the limit of 20 ps$' "$out/lead.log" \
    || ! grep -q '^check_clocks: FAIL func SS, 1 faults$' "$out/lead.log"; then
  echo "case clock_lead: FAIL, the check with a 20 ps lead failed otherwise than expected (see $out/lead.log)"
  exit 1
fi
echo "case clock_lead: PASS, the check with a 20 ps lead failed with:"
grep '^check_clocks: FAIL' "$out/lead.log" | sed 's/^/case clock_lead:   /'
