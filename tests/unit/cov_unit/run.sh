#!/bin/sh
# Builds the covariance unit test in the simulator and runs it on the model's vectors; exits 1 unless it passes.
# Usage: tests/unit/cov_unit/run.sh   (from anywhere in the repository)

set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/cov/unit}
vectors=${VECTORS:-$root/tests/cases/cov_unit_vectors.txt}

if [ ! -s "$vectors" ]; then
  echo "cov_unit_tb: no vectors at $vectors (run tests/unit/cov_unit/make_vectors.py)"
  exit 1
fi

mkdir -p "$build"
if ! verilator --binary --timing --assert -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module cov_unit_tb -Mdir "$build" -o cov_unit_tb \
    "$root/rtl/rlm_clock_gate.sv" "$root/rtl/rlm_cov_rsqrt_table.sv" "$root/rtl/rlm_cov_unit.sv" \
    "$root/tests/unit/cov_unit/cell_models.sv" "$root/tests/unit/cov_unit/cov_unit_tb.sv" \
    > "$build/build.log" 2>&1; then
  echo "cov_unit_tb: BUILD FAILED (see $build/build.log)"
  exit 1
fi

"$build/cov_unit_tb" +vectors="$vectors" > "$build/run.log" 2>&1
status=$?
grep -E "^(FAIL|TEST|[0-9]+ entries)" "$build/run.log" | head -25
if [ $status -ne 0 ] || ! grep -q "^TEST PASS" "$build/run.log"; then
  echo "cov_unit_tb: FAIL"
  exit 1
fi
echo "cov_unit_tb: pass"
