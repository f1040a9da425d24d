#!/bin/sh
# usage: run_model.sh NAME MODEL.m EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass" or the error text that the checker must report
set -eu

name=$1
model=$2
expect=$3
shift 3

build=${MODEL_BUILD:-build/model}
threads=${MODEL_THREADS:-8}
limit=${MODEL_TIME_LIMIT:-300}
mkdir -p "$build"

for tool in rumur gcc timeout; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "$name: FAIL, $tool not found" >&2
    exit 1
  fi
done

# set the constants of this run in a copy of the model
source=$build/$name.m
cp "$model" "$source"
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  sed -i "s/^\(  $constant:\) .*;/\1 $value;/" "$source"
  if ! grep -q "^  $constant: $value;" "$source"; then
    echo "$name: FAIL, constant $constant not found in $model" >&2
    exit 1
  fi
done

rumur --quiet --threads "$threads" --pack-state off "$source" --output "$build/$name.c"
gcc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread

status=0
timeout "$limit" "$build/$name" >"$build/$name.log" 2>&1 || status=$?
states=$(grep -E '^[[:space:]]*[0-9]+ states, ' "$build/$name.log" | sed 's/^[[:space:]]*//' || true)
reported=$(sed -n '/error trace for the error/{n;n;p;}' "$build/$name.log" | sed 's/^[[:space:]]*//')

if [ "$status" -eq 124 ]; then
  echo "$name: FAIL, no result within $limit s" >&2
  exit 1
fi
if [ -z "$states" ]; then
  echo "$name: FAIL, no state count in $build/$name.log" >&2
  exit 1
fi

if [ "$expect" = pass ]; then
  if [ "$status" -ne 0 ] || ! grep -q 'No error found' "$build/$name.log"; then
    echo "$name: FAIL, $reported ($states)" >&2
    exit 1
  fi
  echo "$name: pass, $states"
else
  if [ "$status" -ne 1 ] || [ "$reported" != "$expect" ]; then
    echo "$name: FAIL, expected \"$expect\", got \"$reported\" (exit $status)" >&2
    exit 1
  fi
  echo "$name: fails as expected, $reported ($states)"
fi
