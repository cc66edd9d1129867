#!/bin/sh
# The metal-only change's record on bad inputs:
# tests/cases/metal_record.sh BASE.def FINAL.def BASE_STAGE.log
# A release file with another DEF hash, one with another gate line, and a
# final DEF given as the base must each fail the record with its own line.
set -u
cd "$(dirname "$0")/../.."
base=$1
final=$2
log=$3
out=build/checks/cases
mkdir -p "$out"
sed 's/^sha256 0/sha256 1/' eco/base_r19.txt > "$out/release_hash.txt"
sed 's/setup 47.3/setup 47.4/' eco/base_r19.txt > "$out/release_gate.txt"
status=0
while read -r case release base_def expected; do
  record=$out/metal_$case.log
  scripts/metal_record --release "$release" --base-log "$log" "$base_def" "$final" > "$record" 2>&1
  code=$?
  found=$(grep '^metal_record: FAIL' "$record")
  if [ $code -eq 0 ]; then
    echo "case metal_$case: FAIL, the record passed"
    status=1
  elif [ "$found" != "metal_record: FAIL, $expected" ]; then
    echo "case metal_$case: FAIL, the record failed otherwise than expected (see $record)"
    status=1
  else
    echo "case metal_$case: PASS, the record failed with: $expected"
  fi
done <<CASES
hash $out/release_hash.txt $base the rebuilt base is not release 2.0's layout
gate $out/release_gate.txt $base the rebuilt base is not release 2.0's layout
final eco/base_r19.txt $final the rebuilt base is not release 2.0's layout
CASES
exit $status
