#!/bin/sh
# Lint of the walker units with every warning on
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
. "$root/tests/rtl.sh"
rtl=$rtl_dir
lint=${RTL_LINT:-$root/tools/lint}
for top in rbm_ack rbm_free rbm_retx rbm_cplq; do
  $lint -Wall "$here/lint.vlt" "$rtl/rbm_pkg.sv" "$rtl/rbm_icg.sv" "$root/tests/units/core/icg_model.sv" "$rtl/rbm_cplq.sv" \
    $( [ $top != rbm_cplq ] && echo "$rtl/$top.sv" ) --top-module $top > /dev/null
  for banks in 6 10; do
    [ $top = rbm_free ] || [ $top = rbm_retx ] || continue
    $lint -Wall "$here/lint.vlt" "$rtl/rbm_pkg.sv" "$rtl/rbm_icg.sv" "$root/tests/units/core/icg_model.sv" "$rtl/rbm_cplq.sv" \
      "$rtl/$top.sv" --top-module $top -GNUM_BANKS=$banks > /dev/null
  done
  echo "lint clean: $top"
done
