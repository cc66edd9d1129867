#!/bin/sh
# The metal-only stage's frozen check on a bad route: tests/cases/metal_frozen.sh BASE.odb
# A copy of the stage whose plain step gives the detailed route the flow's
# whole layer range, as the stage once did, takes the change's nets up to
# M7. The stage must stop on its frozen check, keep the failed DEF apart and
# write no database.
set -u
cd "$(dirname "$0")/../.."
base=$1
out=build/checks/cases/metal_frozen
rm -rf "$out"
mkdir -p "$out"
python3 - flow/metal_change.tcl "$out/metal_change.tcl" <<'PYTHON'
import sys

text = open(sys.argv[1]).read()
good = """  set_routing_layers -signal $metal_layers
  global_route -end_incremental
  detailed_route
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_wire_layer-$max_routing_layer
"""
bad = """  set_routing_layers -signal $metal_layers
  global_route -end_incremental
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_wire_layer-$max_routing_layer
  detailed_route {*}$route_args
"""
if text.count(good) != 1:
    sys.exit('metal_frozen.sh: the plain route of the stage was not found')
open(sys.argv[2], 'w').write(text.replace(good, bad))
PYTHON
[ $? -eq 0 ] || { echo "case metal_frozen: FAIL, no spoilt copy of the stage"; exit 1; }

LAYOUT_HOOKS=none METAL_BASE_ODB=$base METAL_PATCH=eco/revision_id.tsv METAL_DIR=$out \
  ${LAYOUT:-tools/layout} "$out/metal_change.tcl" > "$out/metal_change.log" 2>&1
code=$?
found=$(grep -o 'metal_change_frozen: FAIL, .*' "$out/metal_change.log")
if [ $code -eq 0 ]; then
  echo "case metal_frozen: FAIL, the stage passed"
  exit 1
elif [ -z "$found" ]; then
  echo "case metal_frozen: FAIL, the stage failed otherwise (see $out/metal_change.log)"
  exit 1
elif [ -e "$out/11_metal.odb" ] || [ ! -s "$out/rbm_frozen_failed.def" ]; then
  echo "case metal_frozen: FAIL, the stage wrote its database or kept no failed DEF"
  exit 1
fi
echo "case metal_frozen: PASS, the stage stopped with: $found"
