#!/bin/sh
# Bench runs with the enqueue wait checker bound into rbm, the crossbar turn
# bench and the wait latency cases: run.sh [RUN...]
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/review
verilate=${VERILATE:-$root/tools/verilate}
. "${SIM_OPTIONS:-$root/tools/sim_options.sh}"
mkdir -p "$out"
cd "$root"
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
macros="rtl/mem/fakeram_256x64.sv rtl/mem/fakeram7_256x32.sv rtl/mem/fakeregfile_128x64.sv"
options="$SIM_BUILD_OPTIONS $SIM_ONE_THREAD $SIM_TIMESCALE"
failed=0

build() {
  top=$1
  shift
  $verilate $options --top-module "$top" -Mdir "$out/$top" "$@" > "$out/$top.log" 2>&1 \
    || { grep -E "%Error" "$out/$top.log" | head; echo "$top: build failed"; exit 1; }
}

# Locked bench runs with the checker
build rbm_tb -Itb $macros tests/bench/icg_model.sv $rtl model/rbm_model.sv tb/rbm_tb.sv tests/review/wait_check.sv
for run in ${*:-workload peak boundary races retx relink reset_core reset_fabric reset_both ahb mixed}; do
  "$out/rbm_tb/Vrbm_tb" +test="$run" +period_ns=1.111 > "$out/$run.log" 2>&1
  bench=$(grep -v '^- ' "$out/$run.log" | grep -E '^BENCH (PASS|FAIL)' | tail -n 1)
  check=$(grep '^WAITCHECK ' "$out/$run.log" | tail -n 1)
  echo "$run: ${bench:-no bench verdict}, ${check:-no checker summary}"
  case "$bench $check" in
    "BENCH PASS WAITCHECK PASS"*) ;;
    *) failed=1 ;;
  esac
done

# Turn between free and retransmit with a full descriptor or link buffer
build turn_tb rtl/rbm_pkg.sv rtl/rbm_icg.sv rtl/mem/*.sv tests/units/core/icg_model.sv rtl/rbm_xbar.sv tests/review/turn_tb.sv
for kind in "" +link; do
  line=$("$out/turn_tb/Vturn_tb" $kind | grep "macro written")
  echo "turn: $line"
  echo "$line" | grep -q "free 50 reads .* retransmit 50 reads" || failed=1
done

# Latency of an ACK or request that waits for enqueues of another flow
build latency_tb $macros tests/bench/icg_model.sv $rtl tests/review/latency_tb.sv
for args in "+other=4 +walks=2" "+other=4 +walks=2 +replay" "+quietretx" "+quietretx +lead=1" \
    "+quietretx +ackmode" "+quietretx +ackmode +lead=1"; do
  # shellcheck disable=SC2086
  line=$("$out/latency_tb/Vlatency_tb" $args | grep -v '^- ')
  echo "latency $args: $(echo "$line" | grep -E "^(flow|lead)")"
  echo "$line" | grep -q "^LATENCY DONE$" || failed=1
done
exit $failed
