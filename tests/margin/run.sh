#!/bin/sh
# Build and run the ACK and replay margin bench: run.sh [PLUSARGS...]
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
. "$root/tests/rtl.sh"
out=$build_dir/margin
verilate=${VERILATE:-$root/tools/verilate}
. "${SIM_OPTIONS:-$root/tools/sim_options.sh}"
mkdir -p "$out"
cd "$root"
files="$macro_files tests/bench/icg_model.sv $rtl_files"
$verilate $SIM_BUILD_OPTIONS $SIM_TIMESCALE --top-module ack_margin_tb \
  -Mdir "$out" $files tests/margin/ack_margin_tb.sv > "$out/build.log" 2>&1 || { grep -E "%Error" "$out/build.log" | head; exit 1; }

# One log for each case, named by its plusargs
case=$(echo "$*" | tr -d '+' | tr ' =' '_-')
log=$out/run_${case:-default}.log
timeout 600 "$out/Vack_margin_tb" "$@" > "$log" 2>&1 || true
grep -v "^- " "$log"
grep -v "^- " "$log" | tail -n 1 | grep -q "^ACK MARGIN PASS$"
