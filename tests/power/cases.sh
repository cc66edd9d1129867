#!/bin/sh
# The register load report on bad inputs: tests/power/cases.sh RUN_DIR NETLIST RECORD ROWS
# Each case spoils one input of a passed run (make register-loads) and must
# fail the report with its own line.
set -u
cd "$(dirname "$0")/../.."
run=$1
netlist=$2
record=$3
rows=$4
out=$run/cases
rm -rf "$out"
mkdir -p "$out"
for path in "$run/run.log" "$netlist" "$record" "$rows"; do
  if [ ! -f "$path" ]; then
    echo "register-loads cases: FAIL, no $path (make register-loads first)"
    exit 1
  fi
done

# Spoilt copies
grep -v 'BENCH PASS' "$run/run.log" > "$out/failed.log"
awk '/^register probe: 5 /{next} {print}' "$run/run.log" > "$out/short.log"
sed 's/^\(register probe: 7 [^ ]*\) clock/\1 clock_of/' "$run/run.log" > "$out/unparsed.log"
sed 's/ cycles [0-9]* / cycles 0 /' "$run/run.log" > "$out/no_cycles.log"
grep -v '^register probe: groups' "$run/run.log" > "$out/unclosed.log"
awk '!done && /\.CLK\(core_clk\)/ {sub(/core_clk/, "stray_net"); done = 1} {print}' "$netlist" > "$out/stray.v"
awk -F '\t' 'BEGIN {OFS = "\t"} !done && $2 == "kept" {$3 = $3 "_renamed"; done = 1} {print}' "$record" > "$out/renamed.tsv"
{ cat "$rows"; echo "u_alloc.fifo_row 7"; } > "$out/uneven.tsv"

status=0
while read -r case log net rec row plusargs; do
  [ "$plusargs" = "-" ] && plusargs=""
  result=$(tests/power/register_loads report "$log" "$net" "$rec" "$row" --plusargs "$plusargs" 2>&1)
  code=$?
  line=$(printf '%s\n' "$result" | grep -m1 '^register-loads: FAIL' || true)
  if [ $code -eq 0 ]; then
    echo "case $case: FAIL, the report passed"
    status=1
  elif [ -z "$line" ]; then
    echo "case $case: FAIL, the report stopped without its own line:"
    printf '%s\n' "$result" | tail -3
    status=1
  else
    echo "case $case: PASS, ${line#register-loads: FAIL, }"
  fi
done <<CASES
failed_run $out/failed.log $netlist $record $rows -
missing_group $out/short.log $netlist $record $rows -
unparsed_line $out/unparsed.log $netlist $record $rows -
no_cycles $out/no_cycles.log $netlist $record $rows -
unclosed $out/unclosed.log $netlist $record $rows -
stray_clock $run/run.log $out/stray.v $record $rows -
renamed_register $run/run.log $netlist $out/renamed.tsv $rows -
uneven_rows $run/run.log $netlist $record $out/uneven.tsv -
window $run/run.log $netlist $record $rows +macro_from_ns=2000
CASES

# The passed run itself must pass
if ! tests/power/register_loads report "$run/run.log" "$netlist" "$record" "$rows" > "$out/good.txt" 2>&1; then
  echo "case good_run: FAIL, the report failed on the passed run (see $out/good.txt)"
  status=1
else
  echo "case good_run: PASS, the report passed on the passed run"
fi
exit $status
