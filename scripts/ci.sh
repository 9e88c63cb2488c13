#!/bin/bash
# Runs every CI step, keeps going after a failure, and ends with the pass and fail counts.
cd "$(dirname "$0")/.."
passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "=== $name: FAILED in $((SECONDS - start)) s"
  fi
}

# FUNCTION
step model python3 tests/unit/model/test_phy.py
step unit-tracking tests/unit/tracking/run.sh
step tracking-loops python3 tests/unit/tracking/loop_check.py
step unit-acquisition env LANES_LIST="16 32 48" tests/unit/acq/run.sh
step unit-decode python3 tests/unit/decode/run.py
step unit-bus tests/unit/bus/run.sh

# FLOW THROUGH GLOBAL PLACEMENT
# The function checks (the mutants are most of them) run beside the flow. CI
# places without timing, because it judges constraints, supplies, macros, the
# floorplan and scan, and the timing-driven placement of make signoff takes
# half an hour more.
mkdir -p build/signoff
signoff run signoff/atyrau_demod.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci-function \
  > build/signoff/ci-function.log 2>&1 &
function_pid=$!
function_start=$SECONDS

flow_args="GPL_TIMING_DRIVEN=0"
step flow make ci-flow FLOW_ARGS="$flow_args"
step check-floorplan make check-floorplan FLOW_ARGS="$flow_args"
step test-floorplan-check make test-floorplan-check FLOW_ARGS="$flow_args"
step signoff-early make early FLOW_ARGS="$flow_args"

echo "=== signoff-function"
if wait $function_pid; then
  passed=$((passed + 1))
  cat build/signoff/ci-function.log
  echo "=== signoff-function: passed in $((SECONDS - function_start)) s"
else
  failed=$((failed + 1))
  failures="$failures signoff-function"
  cat build/signoff/ci-function.log
  echo "=== signoff-function: FAILED in $((SECONDS - function_start)) s"
fi

[ -n "$failures" ] && echo "failed steps:$failures"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
