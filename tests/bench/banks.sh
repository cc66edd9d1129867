#!/bin/sh
# Top-level testbench with the block at another bank count, outside the sign-off bench: banks.sh BANKS [RUN...]
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
if [ $# -lt 1 ]; then
  echo "usage: banks.sh BANKS [RUN...]" >&2
  exit 2
fi
banks=$1
shift
case $banks in
  '' | *[!0-9]*)
    echo "banks.sh: bank count '$banks' is not a number" >&2
    exit 2
    ;;
esac
. "$root/tests/rtl.sh"
capacity=$((banks * 256))
out=$build_dir/banks$banks
bench=$out/bench
rm -rf "$bench"
mkdir -p "$bench"
cp "$root"/tb/rbm_tb.sv "$root"/tb/*.svh "$bench"/

# The bench sizes its fill and FREE_ENTRIES checks by CAPACITY
sed -i -e "s/^  localparam int CAPACITY = 2048;\$/  localparam int CAPACITY = $capacity;/" \
  -e "s/^  rbm dut (\$/  rbm #(.NUM_BANKS($banks)) dut (/" "$bench/rbm_tb.sv"
if ! grep -q "^  localparam int CAPACITY = $capacity;\$" "$bench/rbm_tb.sv" \
    || ! grep -q "^  rbm #(.NUM_BANKS($banks)) dut (\$" "$bench/rbm_tb.sv"; then
  echo "banks.sh: $bench/rbm_tb.sv not set to $banks banks, the bench's CAPACITY or dut lines have changed" >&2
  exit 1
fi
echo "NUM_BANKS=$banks, capacity $capacity entries"
BENCH_DIR=$bench TEST_BUILD=$out exec "$root/tests/bench/run.sh" "$@"
