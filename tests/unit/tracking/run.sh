#!/bin/sh
# Usage: tests/unit/tracking/run.sh [--corrupt]
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
work="$root/build/tracking/unit"
mkdir -p "$work"

python3 "$root/tests/unit/tracking/gen_vectors.py" "$work/vectors" "$@"

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD --assert --x-initial unique \
  --top-module tracking_tb -Mdir "$work/obj" -o tracking_tb \
  "$root/rtl/slot_timer.sv" "$root/rtl/sample_capture.sv" "$root/rtl/sample_store.sv" \
  "$root/rtl/tracking_farrow.sv" "$root/rtl/tracking_sine_table.sv" "$root/rtl/tracking.sv" \
  "$root/tests/unit/tracking/tracking_tb.sv" > "$work/build.log" 2>&1

"$work/obj/tracking_tb" +verilator+rand+reset+2 +verilator+seed+7 +vectors="$work/vectors" | tee "$work/run.log"
! grep -q "BENCH FAIL" "$work/run.log" && grep -qx "BENCH PASS" "$work/run.log"
