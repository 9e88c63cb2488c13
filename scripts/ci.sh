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
step unit-acquisition env LANES_LIST="16 32 48" tests/unit/acq/run.sh
step unit-decode python3 tests/unit/decode/run.py
step unit-bus tests/unit/bus/run.sh
step signoff-function signoff run signoff/atyrau_demod.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci-function

# FLOW THROUGH GLOBAL PLACEMENT
step flow make ci-flow
step check-floorplan make check-floorplan
step test-floorplan-check make test-floorplan-check
step signoff-early make early

[ -n "$failures" ] && echo "failed steps:$failures"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
