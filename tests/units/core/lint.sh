#!/bin/sh
# Lint one core module (or the top) with every warning on
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
. "$root/tests/rtl.sh"
cd "$root"
lint=${RTL_LINT:-$PWD/tools/lint}
top=${1:-rbm}
rtl=$rtl_dir
$lint -Wall -Wno-DECLFILENAME --top-module "$top" tests/units/core/lint.vlt \
  "$rtl/rbm_pkg.sv" "$rtl/rbm_icg.sv" "$rtl/rbm_sync.sv" "$rtl/rbm_rst_sync.sv" \
  "$rtl"/mem/*.sv tests/units/core/icg_model.sv \
  $(ls "$rtl"/rbm_*.sv | grep -v "rbm_pkg\|rbm_icg\|rbm_sync\|rbm_rst_sync") "$rtl/rbm.sv" 2>&1 \
  | grep -v "^ \|rbm_pkg.sv" || true
