#!/bin/sh
# Model check the slot protocol and the commit pipeline
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
build="$root/build/model"
limit=${MODEL_TIMEOUT:-300}

# Check the tools
if ! command -v rumur >/dev/null 2>&1; then
  echo "model: rumur not found; install the rumur package" >&2
  exit 1
fi
if ! command -v cc >/dev/null 2>&1; then
  echo "model: no C compiler (cc) found" >&2
  exit 1
fi
mkdir -p "$build"

# Generate, compile and run one model
check() {
  name=$1
  shift
  echo "model: generating $name"
  rumur --threads 4 "$@" --output "$build/$name.c" "$root/model/$name.m"
  echo "model: compiling $name"
  cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread
  echo "model: checking $name (limit ${limit} s)"
  start=$(date +%s)
  status=0
  timeout "$limit" "$build/$name" >"$build/$name.log" 2>&1 || status=$?
  took=$(( $(date +%s) - start ))
  if [ "$status" -eq 124 ]; then
    echo "model: $name FAILED, not finished after ${took} s (log in $build/$name.log)" >&2
    return 1
  fi
  if [ "$status" -ne 0 ] || ! grep -q "No error found" "$build/$name.log"; then
    grep -A 3 "error trace for" "$build/$name.log" >&2 || tail -n 20 "$build/$name.log" >&2
    echo "model: $name FAILED with exit status $status (log in $build/$name.log)" >&2
    return 1
  fi
  states=$(grep -E "^[[:space:]]*[0-9]+ states" "$build/$name.log" | tail -n 1 | sed 's/^[[:space:]]*//')
  echo "model: $name passed, $states (${took} s wall)"
}

# The message model proves progress with a liveness property, so a state
# without successors is the only deadlock it needs to catch. The pipeline
# model always has a clock edge and relies on the stuttering check of its drain.
failed=0
check slot_protocol --deadlock-detection stuck || failed=1
check commit_pipeline --deadlock-detection stuttering || failed=1

if [ "$failed" -ne 0 ]; then
  echo "model: FAILED"
  exit 1
fi
echo "model: all models passed"
