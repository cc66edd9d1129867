#!/bin/sh
# The DRC coverage record on spoilt copies of a sign-off run: tests/cases/drc_coverage.sh [DEF RUN]
# Each copy links the run's window files and spoils one thing: a marker line
# that does not parse, a missing window file, or a drc check that did not
# pass. The record must fail on each with its own line. It must also fail
# on a change's shape list with a line that does not parse, and flag a
# change whose shape lies in a window that the run did not reach.
set -u
cd "$(dirname "$0")/../.."
def=${1:-build/flow/rbm_final.def}
run=${2:-build/signoff-full}
out=build/checks/cases
mkdir -p "$out"
if [ ! -f "$run/report.json" ] || [ ! -d "$run/drc" ]; then
  echo "case drc_coverage: FAIL, $run is no sign-off run folder"
  exit 1
fi
source_drc=$(realpath "$run/drc")

# A copy with report.json and violations.txt of its own and links to the rest
copy_run() {
  copy=$out/drc_$1
  rm -rf "$copy"
  mkdir -p "$copy/drc"
  cp "$run/report.json" "$copy/report.json"
  cp "$source_drc/violations.txt" "$copy/drc/violations.txt"
  for file in "$source_drc"/*; do
    [ -e "$copy/drc/$(basename "$file")" ] || ln -s "$file" "$copy/drc/"
  done
}

copy_run marker
echo "M1.S.2 10.0 20.0 10.5" >> "$out/drc_marker/drc/violations.txt"
lines=$(wc -l < "$out/drc_marker/drc/violations.txt")

copy_run window
rm "$out/drc_window/drc/window5.gds"

copy_run status
python3 - "$out/drc_status/report.json" <<'EOF'
import json
import sys

with open(sys.argv[1]) as handle:
    report = json.load(handle)
report["checks"]["drc"]["status"] = "fail"
with open(sys.argv[1], "w") as handle:
    json.dump(report, handle, indent=1)
EOF

# A change with one shape in the middle of the first window that the run
# did not reach, and a change with a line that does not parse
scripts/drc_coverage --out "$out/drc_plain.txt" "$def" "$run" > "$out/drc_plain.log" 2>&1 \
  || { echo "case drc_change: FAIL, the record failed on the run itself (see $out/drc_plain.log)"; exit 1; }
missed=$(python3 - "$out/drc_plain.txt" "$out/drc_change.txt" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
size = re.search(r"\(\d+ windows of ([\d.]+) x ([\d.]+) um\)", text)
missed = re.search(r"Windows never reached \(\d+\), busiest first:\n\n=.*\n.*\n=.*\n(c(\d+)r(\d+))", text)
if not size or not missed:
    sys.exit("drc_coverage.sh: no window size or no window never reached in the record")
pitch_x, pitch_y = float(size.group(1)), float(size.group(2))
x = (int(missed.group(2)) + 0.5) * pitch_x
y = (int(missed.group(3)) + 0.5) * pitch_y
with open(sys.argv[2], "w") as handle:
    handle.write(f"M3 {x:.3f} {y - 1:.3f} {x:.3f} {y + 1:.3f} test_net\n")
print(missed.group(1))
EOF
) || { echo "case drc_change: FAIL, no change could be placed in an unreached window"; exit 1; }
echo "M3 10.0 20.0 10.5 test_net" > "$out/drc_change_bad.txt"

status=0
log=$out/drc_change.log
scripts/drc_coverage --out "$out/drc_change_record.txt" --change "$out/drc_change.txt" "$def" "$run" > "$log" 2>&1
code=$?
expected="drc_coverage: FLAG change window $missed was never reached (1 added shapes)"
if [ $code -ne 0 ]; then
  echo "case drc_change: FAIL, the record failed (see $log)"
  status=1
elif ! grep -qxF "$expected" "$log" || ! grep -q "^$missed .* NOT REACHED$" "$out/drc_change_record.txt"; then
  echo "case drc_change: FAIL, window $missed was not flagged (see $log)"
  status=1
else
  echo "case drc_change: PASS, flagged with: $expected"
fi

while read -r case expected; do
  log=$out/drc_$case.log
  rm -f "$out/drc_$case.txt"
  if [ "$case" = change_line ]; then
    scripts/drc_coverage --out "$out/drc_$case.txt" --change "$out/drc_change_bad.txt" "$def" "$run" > "$log" 2>&1
  else
    scripts/drc_coverage --out "$out/drc_$case.txt" "$def" "$out/drc_$case" > "$log" 2>&1
  fi
  code=$?
  found=$(grep '^drc_coverage: FAIL' "$log")
  if [ $code -eq 0 ]; then
    echo "case drc_$case: FAIL, the record passed on $out/drc_$case"
    status=1
  elif [ "$found" != "drc_coverage: FAIL $expected" ]; then
    echo "case drc_$case: FAIL, the record failed otherwise than expected (see $log)"
    status=1
  elif [ -e "$out/drc_$case.txt" ]; then
    echo "case drc_$case: FAIL, the record was written although it failed"
    status=1
  else
    echo "case drc_$case: PASS, exit $code with: $expected"
  fi
done <<CASES
marker $out/drc_marker/drc/violations.txt:$lines: cannot read the marker: M1.S.2 10.0 20.0 10.5
window $out/drc_window/drc: window5.gds is missing
status $out/drc_status/report.json: the drc check did not pass (fail)
change_line $out/drc_change_bad.txt:1: cannot read the shape: M3 10.0 20.0 10.5 test_net
CASES
exit $status
