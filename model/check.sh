#!/bin/sh
# Model check run
#
# usage: check.sh MODEL NAME EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass", or the text of the error that the run must report.
set -eu

model=$1
name=$2
expect=$3
shift 3
out=${MODEL_BUILD:-build/model}
threads=${MODEL_THREADS:-2}
limit=${MODEL_LIMIT:-300}
deadlock=${MODEL_DEADLOCK:-stuck}
mkdir -p "$out"

# Set the run's constants in a copy of the model
cp "$model" "$out/$name.m"
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  if ! grep -q "^  $constant: " "$out/$name.m"; then
    echo "$name: no constant $constant in $model" >&2
    exit 1
  fi
  sed -i "s/^  $constant: .*;/  $constant: $value;/" "$out/$name.m"
done

# Generate and compile the verifier
echo "$name: generating verifier ($*)"
rumur --threads "$threads" --deadlock-detection "$deadlock" \
  --output "$out/$name.c" "$out/$name.m"
cc -std=gnu11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread

# Run it against the time limit
echo "$name: checking"
status=0
timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1 || status=$?
grep -v 'states explored in' "$out/$name.log" | tail -n 4 | sed "s/^/$name: /"
if [ "$status" -eq 124 ]; then
  echo "$name: FAIL, no result within $limit s" >&2
  exit 1
fi
if [ "$expect" = pass ]; then
  if [ "$status" -ne 0 ] || ! grep -q 'No error found' "$out/$name.log"; then
    echo "$name: FAIL, see $out/$name.log" >&2
    exit 1
  fi
else
  if ! grep -q 'error(s) found' "$out/$name.log" \
     || ! grep -A 2 'error trace for the error' "$out/$name.log" | grep -qF "$expect"; then
    echo "$name: FAIL, expected the error \"$expect\", see $out/$name.log" >&2
    exit 1
  fi
  echo "$name: counterexample found as expected"
fi
echo "$name: PASS"
