#!/bin/sh
# Builds the lane unit test in the simulator and runs it on the model's vectors; exits 1 unless it passes.
# Usage: tests/unit/lane/run.sh   (from anywhere in the repository)

set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/lane/unit}
vectors=${VECTORS:-$root/tests/cases/lane_vectors.txt}

mkdir -p "$build"
if ! verilator --binary --timing --assert -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module lane_tb -Mdir "$build" -o lane_tb \
    "$root/rtl/rlm_pkg.sv" "$root/rtl/rlm_clock_gate.sv" "$root/rtl/rlm_lane_multiplier.sv" \
    "$root/rtl/rlm_lane_seed_table.sv" "$root/rtl/rlm_sinr_lane.sv" \
    "$root/tests/unit/lane/cell_models.sv" "$root/tests/unit/lane/lane_tb.sv" \
    > "$build/build.log" 2>&1; then
  echo "lane_tb: BUILD FAILED (see $build/build.log)"
  exit 1
fi

"$build/lane_tb" +vectors="$vectors" > "$build/run.log" 2>&1
status=$?
grep -E "^(FAIL|TEST|[0-9]+ results)" "$build/run.log" | head -25
if [ $status -ne 0 ] || ! grep -q "^TEST PASS" "$build/run.log"; then
  echo "lane_tb: FAIL"
  exit 1
fi
echo "lane_tb: pass"
