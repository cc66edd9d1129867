#!/bin/sh
# The layer fit on a small made-up layout: tests/cases/layer_rc.sh
# Its nets are given parasitics from known values per layer and per cut,
# which the fit must give back. A SPEF that lacks a net, a DEF wire with a
# word that the reader does not know, a table without the rules' scales and
# rules without a layer's capacitance tables must each fail it with its
# own line.
set -u
cd "$(dirname "$0")/../.."
out=build/checks/cases/layer_rc
mkdir -p "$out"
status=0

# Layout: M2 at 30 ohm and 0.2 fF per um, M3 at 20 ohm and 0.15 fF, V1 at
# 15 ohm, V2 at 12 ohm
python3 - "$out" <<'MAKE'
import sys
out = sys.argv[1]
with open(f"{out}/tech.lef", "w") as lef:
    for layer, kind in (("M1", "ROUTING"), ("V1", "CUT"), ("M2", "ROUTING"), ("V2", "CUT"), ("M3", "ROUTING")):
        lef.write(f"LAYER {layer}\n  TYPE {kind} ;\nEND {layer}\n\n")
    for via, (bottom, cut, top) in (("VIA12", ("M1", "V1", "M2")), ("VIA23", ("M2", "V2", "M3"))):
        lef.write(f"VIA {via} DEFAULT\n")
        for layer in (bottom, cut, top):
            lef.write(f"  LAYER {layer} ;\n    RECT -0.01 -0.01 0.01 0.01 ;\n")
        lef.write(f"END {via}\n\n")
    lef.write("END LIBRARY\n")
nets = [(10, 0, 1, 0), (4, 6, 2, 1), (1, 20, 2, 2), (30, 5, 3, 1), (2, 2, 2, 1), (8, 40, 4, 3)]
with open(f"{out}/good.def", "w") as design, open(f"{out}/good.spef", "w") as spef:
    design.write("VERSION 5.8 ;\nDESIGN t ;\nUNITS DISTANCE MICRONS 1000 ;\n")
    design.write(f"NETS {len(nets)} ;\n")
    spef.write('*SPEF "ieee 1481-1999"\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n\n*NAME_MAP\n')
    for index in range(len(nets)):
        spef.write(f"*{index + 1} n\\[{index}\\]\n")
    spef.write("\n")
    for index, (m2, m3, v1, v2) in enumerate(nets):
        wires = [f"M2 ( 0 {index * 1000} ) ( {m2 * 1000} * )"]
        if m3:
            wires.append(f"M3 ( {m2 * 1000} {index * 1000} ) ( * {index * 1000 + m3 * 1000} )")
        wires += [f"M1 ( 0 {index * 1000} ) VIA12"] * v1 + [f"M2 ( {m2 * 1000} {index * 1000} ) VIA23"] * v2
        design.write(f"    - n\\[{index}\\] ( a{index} A ) ( b{index} Y ) + USE SIGNAL\n      + ROUTED "
                     + "\n      NEW ".join(wires) + " ;\n")
        cap = (0.2 * m2 + 0.15 * m3) / 1000
        res = 30 * m2 + 20 * m3 + 15 * v1 + 12 * v2
        spef.write(f"*D_NET *{index + 1} {cap:.9f}\n*RES\n1 *{index + 1}:1 *{index + 1}:2 {res:.6f}\n*END\n\n")
    design.write("END NETS\nEND DESIGN\n")
with open(f"{out}/kit.rules", "w") as rules:
    for metal in (1, 2, 3):
        rules.write(f"Metal {metal} RESOVER 0\nDIST count 1 width 0.02\n0 0.02 0 0.03\nEND DIST\n")
        if metal != 3:
            rules.write(f"Metal {metal} OVER 0\nDIST count 1 width 0.02\n0.02 1e-05 2e-05 0.03\nEND DIST\n")
MAKE

# Good layout: the known values back
scripts/layer_rc fit --def $out/good.def --spef $out/good.spef --layout-spef $out/good.spef \
  --lef $out/tech.lef --min-share 0.01 --out $out/good.tsv > $out/good.log 2>&1
if [ $? -ne 0 ]; then
  echo "case layer_rc good: FAIL, the fit failed on the good layout (see $out/good.log)"
  status=1
elif ! awk -F'\t' '$1 == "M2" && $2 == "30.0000" && $3 == "0.20000" && $4 == "1.0000" {m2 = 1}
    $1 == "M3" && $2 == "20.0000" && $3 == "0.15000" {m3 = 1}
    $1 == "V1" && $2 == "15.000" {v1 = 1} $1 == "V2" && $2 == "12.000" {v2 = 1}
    END {exit !(m2 && m3 && v1 && v2)}' $out/good.tsv; then
  echo "case layer_rc good: FAIL, the fit gave other values (see $out/good.tsv)"
  status=1
else
  echo "case layer_rc good: PASS, M2 30 ohm 0.2 fF, M3 20 ohm 0.15 fF, V1 15 ohm, V2 12 ohm per um and cut"
fi

# Bad inputs
sed '/^\*D_NET \*3 /,/^\*END/d' $out/good.spef > $out/lost.spef
sed 's/NEW M3 (/NEW M3 SHAPE STRIPE (/' $out/good.def > $out/word.def
grep -v rules_scale $out/good.tsv > $out/noscale.tsv
sed '/^Metal 2 OVER/,/^END DIST/d' $out/kit.rules > $out/nocap.rules
while IFS='|' read -r case expected command; do
  log=$out/$case.log
  eval "$command" > "$log" 2>&1
  code=$?
  if [ $code -eq 0 ]; then
    echo "case layer_rc $case: FAIL, layer_rc passed"
    status=1
  elif ! grep -Fq "layer_rc: $expected" "$log"; then
    echo "case layer_rc $case: FAIL, layer_rc failed otherwise than expected (see $log)"
    status=1
  else
    echo "case layer_rc $case: PASS, layer_rc failed with: $(grep '^layer_rc:' "$log")"
  fi
done <<CASES
lost|1 routed nets of the DEF have no parasitics|scripts/layer_rc fit --def $out/good.def --spef $out/lost.spef --lef $out/tech.lef
word|net n[1]: unread word 'SHAPE'|scripts/layer_rc fit --def $out/word.def --spef $out/good.spef --lef $out/tech.lef
noscale|$out/noscale.tsv has no rules_scale column|scripts/layer_rc rules --table $out/noscale.tsv --rules $out/kit.rules --out $out/noscale.rules
nocap|no capacitance table of Metal 2|scripts/layer_rc rules --table $out/good.tsv --rules $out/nocap.rules --out $out/nocap.rules.out
CASES
exit $status
