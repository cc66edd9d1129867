#!/bin/sh
# Build and run one configuration of a Murphi model.
# usage: check.sh NAME MODEL EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass", or the text of the property that the run must break.
set -eu

name=$1
source=$2
expect=$3
shift 3
build=${MODEL_BUILD:-build/murphi}
threads=${MODEL_THREADS:-4}
limit=${MODEL_LIMIT:-300}

# Configuration
mkdir -p "$build"
model="$build/$name.m"
cp "$source" "$model"
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  if ! grep -q "^  $constant: " "$model"; then
    echo "$name: $source has no constant $constant" >&2
    exit 2
  fi
  sed -i "s/^  $constant: .*;/  $constant: $value;/" "$model"
done

# Verifier
rumur --quiet --threads "$threads" --pack-state off --output "$build/$name.c" "$model"
${MODEL_CC:-gcc} -std=c11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread

# Run
start=$(date +%s)
set +e
timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
status=$?
set -e
seconds=$(( $(date +%s) - start ))
states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$build/$name.log" | tail -n 1 | cut -d, -f1)

# Verdict
if [ "$status" -eq 124 ]; then
  result="FAIL (over ${limit} s)"
elif [ "$expect" = pass ]; then
  if [ "$status" -eq 0 ] && grep -q "No error found" "$build/$name.log"; then
    result="pass"
  else
    result="FAIL ($(grep -m 1 -E 'failed|violated|deadlock|not hit' "$build/$name.log" | sed 's/^[[:space:]]*//'))"
  fi
else
  if [ "$status" -ne 0 ] && grep -q "$expect" "$build/$name.log"; then
    result="fails as expected: $expect"
  else
    result="FAIL (expected a counterexample for: $expect)"
  fi
fi

line=$(printf '%-30s %5s s  %10s  %s' "$name" "$seconds" "${states:-?}" "$result")
echo "$line"
echo "$line" >> "$build/summary.txt"
case $result in
  FAIL*) exit 1 ;;
esac
