#!/bin/sh
# Build the top-level testbench and run the runs of design.json, or the named ones: run.sh [RUN...]
# BENCH_DIR names another copy of tb/ to build
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
. "$root/tests/rtl.sh"
out=$build_dir/tb
bench=${BENCH_DIR:-$root/tb}
verilate=${VERILATE:-$root/tools/verilate}
. "${SIM_OPTIONS:-$root/tools/sim_options.sh}"
mkdir -p "$out"
cd "$root"

period=1.111
runs=$*
if [ -z "$runs" ]; then
  runs=$(python3 -c 'import json, sys
for entry in json.load(open(sys.argv[1]))["bench"]["plusargs"]:
    if not entry.startswith("+test=") or " " in entry:
        sys.exit(f"design.json: bench run {entry!r} is not a single +test=NAME")
    print(entry[len("+test="):])' "$root/design.json") || exit 1
fi

rtl=$rtl_files
macros=$macro_files

echo "building $rtl_dir into $out"
start=$(date +%s)
if ! $verilate $SIM_BUILD_OPTIONS $SIM_ONE_THREAD $SIM_OPTIMIZED $SIM_TIMESCALE \
    --top-module rbm_tb -Mdir "$out/obj" -I"$bench" \
    $macros tests/bench/icg_model.sv $rtl model/rbm_model.sv "$bench/rbm_tb.sv" \
    > "$out/build.log" 2>&1; then
  grep -E "%Error" "$out/build.log" | head -30
  echo "build failed, see $out/build.log"
  exit 1
fi
echo "built in $(( $(date +%s) - start )) s"

failed=0
total_start=$(date +%s.%N)
for run in $runs; do
  run_start=$(date +%s.%N)
  "$out/obj/Vrbm_tb" +test="$run" +period_ns=$period > "$out/$run.log" 2>&1
  code=$?
  seconds=$(echo "$(date +%s.%N) - $run_start" | bc)
  # The simulator's own report lines start with "- " and follow the bench output
  if [ $code -eq 0 ] && [ "$(grep -v '^- ' "$out/$run.log" | tail -n 1)" = "BENCH PASS" ] \
      && ! grep -q "BENCH FAIL" "$out/$run.log"; then
    printf "%-14s PASS %6.2f s\n" "$run" "$seconds"
  else
    printf "%-14s FAIL %6.2f s  (%s/%s.log)\n" "$run" "$seconds" "$out" "$run"
    failed=1
  fi
  grep -E "^FIGURE" "$out/$run.log" | sed 's/^/               /'
done
printf "total %.2f s\n" "$(echo "$(date +%s.%N) - $total_start" | bc)"
exit $failed
