#!/usr/bin/env bash
# Protocol model check
#
# Usage: scripts/run_models.sh [MODEL.m ...]
# With no argument it checks every model under model/.

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
work=${MODEL_BUILD_DIR:-$root/build/model}
time_limit=300
threads=4

# check the tools
for tool in rumur cc timeout; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "run_models: FAIL: $tool not found (install the Debian package rumur)" >&2
    exit 1
  fi
done

if [ $# -gt 0 ]; then
  models=("$@")
else
  models=("$root"/model/*.m)
fi
if [ ! -f "${models[0]}" ]; then
  echo "run_models: FAIL: no model found" >&2
  exit 1
fi

mkdir -p "$work"
failed=0

for model in "${models[@]}"; do
  name=$(basename "$model" .m)
  echo "run_models: $name: generating verifier"

  # generate and compile
  if ! rumur --threads "$threads" --output "$work/$name.c" "$model" >"$work/$name.rumur.log" 2>&1; then
    cat "$work/$name.rumur.log" >&2
    echo "run_models: $name: FAIL (rumur)" >&2
    failed=1
    continue
  fi
  if ! cc -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread >"$work/$name.cc.log" 2>&1; then
    cat "$work/$name.cc.log" >&2
    echo "run_models: $name: FAIL (compile)" >&2
    failed=1
    continue
  fi

  # run with a time limit
  echo "run_models: $name: checking (limit ${time_limit} s, $threads threads)"
  start=$(date +%s)
  timeout "$time_limit" "$work/$name" >"$work/$name.log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(grep -Eo '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$work/$name.log" | tail -1 | sed 's/^[[:space:]]*//')

  if [ "$status" -eq 124 ]; then
    echo "run_models: $name: FAIL (time-out after ${time_limit} s)" >&2
    failed=1
  elif [ "$status" -ne 0 ] || ! grep -q 'No error found' "$work/$name.log"; then
    grep -E 'failed|[Dd]eadlock' "$work/$name.log" | grep -v 'states explored' | head -3 >&2
    echo "run_models: $name: FAIL (exit $status, trace in $work/$name.log)" >&2
    failed=1
  else
    echo "run_models: $name: PASS ($states, ${seconds} s)"
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "run_models: FAIL"
  exit 1
fi
echo "run_models: PASS"
