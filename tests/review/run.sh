#!/bin/sh
# Bench runs with the enqueue wait checker bound into rbm, the crossbar turn
# bench and the wait latency cases: run.sh [RUN...]
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
. "$root/tests/rtl.sh"
out=$build_dir/review
verilate=${VERILATE:-$root/tools/verilate}
. "${SIM_OPTIONS:-$root/tools/sim_options.sh}"
mkdir -p "$out"
cd "$root"
rtl=$rtl_files
macros=$macro_files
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
for run in ${*:-workload peak boundary races retx relink reset_core reset_fabric reset_both ahb mixed fill}; do
  "$out/rbm_tb/Vrbm_tb" +test="$run" +period_ns=1.111 > "$out/$run.log" 2>&1
  bench=$(grep -v '^- ' "$out/$run.log" | grep -E '^BENCH (PASS|FAIL)' | tail -n 1)
  check=$(grep '^WAITCHECK ' "$out/$run.log" | tail -n 1)
  echo "$run: ${bench:-no bench verdict}, ${check:-no checker summary}"
  case "$bench $check" in
    "BENCH PASS WAITCHECK PASS"*) ;;
    *) failed=1 ;;
  esac
done

# Turn between free and retransmit with a full descriptor or link buffer:
# each gets at least 45 of the 100 reads, and no wait passes the bound of
# the interface specification (xbar_check, cycles held by the full buffer
# not counted)
build turn_tb "$rtl_dir/rbm_pkg.sv" "$rtl_dir/rbm_icg.sv" "$rtl_dir"/mem/*.sv tests/units/core/icg_model.sv "$rtl_dir/rbm_xbar.sv" \
  tests/units/core/xbar_check.sv tests/review/turn_tb.sv
for kind in "" +link; do
  lines=$("$out/turn_tb/Vturn_tb" $kind)
  line=$(echo "$lines" | grep "macro written")
  echo "turn: $line"
  echo "$lines" | grep "^FIGURE "
  for who in free retx; do
    reads=$(echo "$lines" | sed -n "s/^FIGURE turn_[a-z]*_${who}_reads //p")
    [ "${reads:-0}" -ge 45 ] || { echo "turn: $who gets ${reads:-no} reads of 100, fewer than 45"; failed=1; }
  done
  echo "$line" | grep -q ", 0 cycles over it$" || { echo "turn: a wait passes the bound"; failed=1; }
done

# Latency of an ACK or request beside enqueues of other flows, which it does
# not wait for: its first handle or beat as on a quiet block (8 and 7 cycles),
# also behind an ACK or request that waits for its own flow's enqueues. Two
# things add to it that are not the wait: the replays of +walks share
# rbm_retx's read register with the new walk (a cycle), and the table takes
# enqueues of the same lane (flow bit 0) ahead of a start, one cycle for one
# enqueue (flow 50 and a lane-0 enqueue at +lead=2 +leadflow=62) and up to
# 6 cycles for a stream of them (+lane=0, interface specification, sections
# ACK and free and Retransmit). An enqueue of its own flow one cycle before
# adds up to 2 cycles.
build latency_tb $macros tests/bench/icg_model.sv $rtl tests/review/latency_tb.sv
for args in "+other=4 +walks=2 +expect=8" "+other=4 +walks=2 +blocker +expect=8" \
    "+other=4 +walks=2 +replay +expect=8" "+other=4 +walks=2 +replay +blocker +expect=8" \
    "+quietretx +expect=7" "+quietretx +lead=1 +expect=7" "+quietretx +lead=2 +expect=7" \
    "+quietretx +stream +lane=1 +expect=7" "+quietretx +stream +expect=8" \
    "+quietretx +lead=2 +leadflow=62 +expect=8" "+quietretx +stream +lane=0 +expect=13" \
    "+quietretx +lead=1 +same +expect=9" \
    "+quietretx +ackmode +expect=8" "+quietretx +ackmode +lead=1 +expect=8" "+quietretx +ackmode +lead=2 +expect=8" \
    "+quietretx +ackmode +stream +lane=1 +expect=8" "+quietretx +ackmode +stream +expect=9" \
    "+quietretx +ackmode +lead=1 +leadflow=62 +expect=9" "+quietretx +ackmode +stream +lane=0 +expect=14" \
    "+quietretx +ackmode +lead=1 +same +expect=10" "+other=4 +walks=2 +replay +rate +expect=6"; do
  # shellcheck disable=SC2086
  line=$("$out/latency_tb/Vlatency_tb" $args | grep -v '^- ')
  echo "latency $args: $(echo "$line" | grep -E "^(flow|quiet|other|same|stream|rate)")"
  echo "$line" | grep -E "^FIGURE" | sed 's/^/  /'
  echo "$line" | grep -q "^LATENCY DONE$" || { echo "$line" | grep "LATENCY FAIL"; failed=1; }
done
exit $failed
