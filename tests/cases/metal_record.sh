#!/bin/sh
# The metal-only change's record on bad inputs:
# tests/cases/metal_record.sh BASE.def FINAL.def BASE_STAGE.log
# A release file with another wire length, one with another gate setup, and
# a final DEF given as the base must each fail the base's record with its
# own line. A final DEF in which one via of a net that the change does not
# touch has slid by a track, as the router once did beside a branch, must
# fail the change's record.
set -u
cd "$(dirname "$0")/../.."
base=$1
final=$2
log=$3
out=build/checks/cases
mkdir -p "$out"
sed 's/^wire_um 660548$/wire_um 660549/' eco/base_r19.txt > "$out/release_wire.txt"
sed 's/^setup_ps 47.3$/setup_ps 47.4/' eco/base_r19.txt > "$out/release_gate.txt"
cmp -s eco/base_r19.txt "$out/release_wire.txt" && { echo "case metal_wire: FAIL, no spoilt release file"; exit 1; }
cmp -s eco/base_r19.txt "$out/release_gate.txt" && { echo "case metal_gate: FAIL, no spoilt release file"; exit 1; }

# The neighbour's via, moved from x 38.241 to 37.989 um
python3 - "$final" "$out/metal_neighbour.def" <<'PYTHON'
import sys

net = None
moved = 0
with open(sys.argv[1]) as source, open(sys.argv[2], 'w') as target:
    for line in source:
        if line.startswith('    - '):
            net = line.split()[1]
        if net == '_045059_' and line.strip() == 'NEW M3 ( 38241 118524 ) VIA34':
            line = line.replace('38241', '37989')
            moved += 1
        target.write(line)
if moved != 1:
    sys.exit(f'metal_record.sh: the via of _045059_ to move was found {moved} times')
PYTHON
[ $? -eq 0 ] || { echo "case metal_neighbour: FAIL, no spoilt copy of $final"; exit 1; }

status=0
while read -r case release base_def final_def expected; do
  record=$out/metal_$case.log
  scripts/metal_record --release "$release" --base-log "$log" "$base_def" "$final_def" > "$record" 2>&1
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
wire $out/release_wire.txt $base $final the rebuilt base is not release 2.0's layout
gate $out/release_gate.txt $base $final the rebuilt base is not release 2.0's layout
final eco/base_r19.txt $final $final the rebuilt base is not release 2.0's layout
neighbour eco/base_r19.txt $base $out/metal_neighbour.def 1 nets changed their wires but not their connections: _045059_
CASES
exit $status
