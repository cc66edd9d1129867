#!/bin/sh
# Build and run one core unit test: run.sh [release13/]table|xbar|core|alloc|ack [PLUSARGS]
# A checker NAME_check.sv beside the bench is built with it. The benches in
# release13/ hold release 1.3's contract where release 1.4 changed it.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
. "$root/tests/rtl.sh"
bench=$1
name=$(basename "$bench")
shift
out=$build_dir/rtl_core/$bench
mkdir -p "$out"
verilate=${VERILATE:-$root/tools/verilate}
. "${SIM_OPTIONS:-$root/tools/sim_options.sh}"
cd "$root"
checker=$(ls "tests/units/core/$(dirname "$bench")/${name}_check.sv" 2>/dev/null || true)
$verilate $SIM_BUILD_OPTIONS --top-module "${name}_tb" -Mdir "$out" \
  "$rtl_dir/rbm_pkg.sv" "$rtl_dir/rbm_icg.sv" "$rtl_dir/rbm_sync.sv" "$rtl_dir/rbm_rst_sync.sv" "$rtl_dir"/mem/*.sv \
  tests/units/core/icg_model.sv $(ls "$rtl_dir"/rbm_*.sv | grep -v "rbm_pkg\|rbm_icg\|rbm_sync\|rbm_rst_sync") \
  "$rtl_dir/rbm.sv" $checker "tests/units/core/${bench}_tb.sv" > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }

# The benches end on $finish whether they pass or not, so the verdict is
# their last line, and a run without it fails
status=0
timeout 600 "$out/V${name}_tb" "$@" > "$out/run.log" 2>&1 || status=$?
cat "$out/run.log"
verdict=$(grep -v "^- " "$out/run.log" | tail -n 1)
if [ "$status" -ne 0 ]; then
  echo "$bench: simulation ended with exit status $status"
  exit 1
fi
if [ "$verdict" != "$(echo "$name" | tr a-z A-Z) PASS" ]; then
  echo "$bench: no pass line, last line: $verdict"
  exit 1
fi
