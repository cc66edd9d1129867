#!/bin/sh
# Walker unit tests: several seeds at the planned bank count and at 6 and 10
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
. "$root/tests/rtl.sh"
work=${WALKERS_WORK:-$build_dir/rtl_walkers/units}
verilate=${VERILATE:-$root/tools/verilate}
. "${SIM_OPTIONS:-$root/tools/sim_options.sh}"
status=0
for banks in 8 6 10; do
  dir=$work/banks$banks
  mkdir -p "$dir"
  $verilate $SIM_BUILD_OPTIONS $SIM_QUICK --Mdir "$dir" \
    -GNUM_BANKS=$banks --top-module tb_walkers -o tb \
    "$rtl_dir/rbm_pkg.sv" "$rtl_dir/rbm_icg.sv" "$root/tests/units/core/icg_model.sv" \
    "$rtl_dir/rbm_cplq.sv" "$rtl_dir/rbm_ack.sv" "$rtl_dir/rbm_free.sv" "$rtl_dir/rbm_retx.sv" "$here/tb_walkers.sv" \
    > "$dir/build.log" 2>&1 || {
    echo "FAIL walkers NUM_BANKS=$banks: build, see $dir/build.log"
    status=1
    continue
  }
  for seed in ${SEEDS:-1 2 3}; do
    "$dir/tb" $SIM_SEED_ARG$seed +seed=$seed > "$dir/seed$seed.log" 2>&1 || true
    if grep -q "^PASS" "$dir/seed$seed.log"; then
      echo "NUM_BANKS=$banks $(grep '^PASS' "$dir/seed$seed.log")"
    else
      echo "FAIL walkers NUM_BANKS=$banks seed $seed"
      grep -m 8 "ERROR\|FAIL\|Error" "$dir/seed$seed.log" || tail -5 "$dir/seed$seed.log"
      status=1
    fi
  done
done
exit $status
