#!/bin/sh
# The DRC coverage record on spoilt copies of a sign-off run: tests/cases/drc_coverage.sh [DEF RUN]
# Each copy links the run's window files and spoils one thing: a marker line
# that does not parse, a missing window file, or a drc check that did not
# pass. The record must fail on each with its own line.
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

status=0
while read -r case expected; do
  log=$out/drc_$case.log
  rm -f "$out/drc_$case.txt"
  scripts/drc_coverage --out "$out/drc_$case.txt" "$def" "$out/drc_$case" > "$log" 2>&1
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
CASES
exit $status
