#!/bin/bash
# Checks the round rules, and that the model fails without each rule it relies on.
set -euo pipefail
model=$1
out=$2
mkdir -p "$out"

check() {
  local name=$1
  local expect=$2
  shift 2
  sed "$@" "$model" > "$out/$name.m"
  rumur --threads 4 "$out/$name.m" --output "$out/$name.c" > "$out/$name.rumur.log" 2>&1
  gcc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread
  local status=0
  timeout 300 "$out/$name" > "$out/$name.log" 2>&1 || status=$?
  local states
  states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$out/$name.log" | tail -1 || true)
  if [ "$expect" = pass ] && [ $status -eq 0 ] && grep -q 'No error found' "$out/$name.log"; then
    echo "model $name: no error ($states)"
  elif [ "$expect" = fail ] && [ $status -ne 0 ] && grep -q 'error(s) found' "$out/$name.log"; then
    echo "model $name: fails as expected: $(grep -m1 -E 'Assertion failed|deadlock|Invariant' "$out/$name.log" | sed 's/^[[:space:]]*//')"
  else
    echo "model $name: unexpected result (exit $status), see $out/$name.log"
    return 1
  fi
}

check rounds pass -e ''
check good_children pass -e 's/TIMEOUTS: true/TIMEOUTS: false/' -e 's/FAULTS: true/FAULTS: false/' -e 's/RESETS: true/RESETS: false/'
check no_common_order fail -e 's/COMMON_ORDER: true/COMMON_ORDER: false/' -e 's/TIMEOUTS: true/TIMEOUTS: false/' -e 's/FAULTS: true/FAULTS: false/' -e 's/RESETS: true/RESETS: false/'
check resume_after_reset fail -e 's/RESTART_TOGETHER: true/RESTART_TOGETHER: false/' -e 's/TIMEOUTS: true/TIMEOUTS: false/' -e 's/FAULTS: true/FAULTS: false/'

pipeline=$(dirname "$model")/are_pipeline.m
model=$pipeline
check pipeline pass -e ''
check pipeline_back_to_back fail -e 's/BACK_TO_BACK: false/BACK_TO_BACK: true/'
