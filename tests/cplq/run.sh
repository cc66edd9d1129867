#!/bin/sh
# Completion queue test at every allowed bank count. CPLQ_RTL names another
# copy of the queue to test, RTL_DIR another RTL folder.
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
. "$root/tests/rtl.sh"
rtl=${CPLQ_RTL:-$rtl_dir/rbm_cplq.sv}
work=${CPLQ_WORK:-$build_dir/rtl_walkers/cplq}
verilate=${VERILATE:-$root/tools/verilate}
. "${SIM_OPTIONS:-$root/tools/sim_options.sh}"
status=0
for depth in 6 7 8 9 10; do
  dir=$work/depth$depth
  mkdir -p "$dir"
  $verilate $SIM_BUILD_OPTIONS $SIM_QUICK --Mdir "$dir" -GDEPTH=$depth \
    --top-module tb_cplq "$rtl_dir/rbm_icg.sv" "$root/tests/units/core/icg_model.sv" "$rtl" "$here/tb_cplq.sv" -o tb > "$dir/build.log" 2>&1 || {
    echo "FAIL cplq DEPTH=$depth: build, see $dir/build.log"
    status=1
    continue
  }
  "$dir/tb" $SIM_SEED_ARG$depth > "$dir/run.log" 2>&1 || true
  if grep -q "^PASS" "$dir/run.log"; then
    grep "^PASS" "$dir/run.log"
  else
    grep -m 5 "ERROR\|FAIL" "$dir/run.log" || echo "FAIL cplq DEPTH=$depth: no result"
    status=1
  fi
done
exit $status
