#!/bin/sh
# Build and run one core unit test: run.sh table|xbar|core|alloc|ack [PLUSARGS]
# A checker NAME_check.sv beside the bench is built with it.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
name=$1
shift
out=$root/build/rtl_core/$name
mkdir -p "$out"
verilate=${VERILATE:-$root/tools/verilate}
. "${SIM_OPTIONS:-$root/tools/sim_options.sh}"
cd "$root"
$verilate $SIM_BUILD_OPTIONS --top-module "${name}_tb" -Mdir "$out" \
  rtl/rbm_pkg.sv rtl/rbm_icg.sv rtl/rbm_sync.sv rtl/rbm_rst_sync.sv rtl/mem/*.sv \
  tests/units/core/icg_model.sv $(ls rtl/rbm_*.sv | grep -v "rbm_pkg\|rbm_icg\|rbm_sync\|rbm_rst_sync") \
  rtl/rbm.sv $(ls "tests/units/core/${name}_check.sv" 2>/dev/null) "tests/units/core/${name}_tb.sv" > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }

# The benches end on $finish whether they pass or not, so the verdict is
# their last line, and a run without it fails
status=0
timeout 600 "$out/V${name}_tb" "$@" > "$out/run.log" 2>&1 || status=$?
cat "$out/run.log"
verdict=$(grep -v "^- " "$out/run.log" | tail -n 1)
if [ "$status" -ne 0 ]; then
  echo "$name: simulation ended with exit status $status"
  exit 1
fi
if [ "$verdict" != "$(echo "$name" | tr a-z A-Z) PASS" ]; then
  echo "$name: no pass line, last line: $verdict"
  exit 1
fi
