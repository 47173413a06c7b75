#!/bin/sh
# Control unit tests in Verilator. The script exits 1 unless every test prints TEST PASS.
# Usage: tests/unit/control/run.sh [test ...]   (from the repository root)

set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/control}
rtl=${RTL_DIR:-$root/rtl}
tests=${*:-"collar_tb tap_tb bist_tb ring_node_tb regfile_tb reset_sync_tb"}
status=0

# The release version, which the bench also takes from design.json; a missing one stops the build
version=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["defines"]["RELEASE_VERSION"])' "$root/design.json") \
  || { echo "FAIL the release version could not be read from design.json"; exit 1; }

for test in $tests; do
  mkdir -p "$build/$test"
  if ! verilator --binary --timing --assert -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      --top-module "$test" -DRELEASE_VERSION="$version" -Mdir "$build/$test" -o "$test" \
      "$rtl/rlm_pkg.sv" "$rtl/rlm_sync.sv" "$rtl/rlm_reset_sync.sv" \
      "$rtl/rlm_clock_gate.sv" "$rtl/rlm_mbist_collar.sv" "$rtl"/rlm_sram_256x*.sv \
      "$rtl/rlm_mbist.sv" "$rtl/rlm_version_ties.sv" "$rtl/rlm_tap.sv" "$rtl/rlm_ring_node.sv" "$rtl/rlm_regfile.sv" \
      -I"$root/tests/unit/control" "$root/tests/unit/control/cell_models.sv" "$root/tests/unit/control/$test.sv" \
      > "$build/$test/build.log" 2>&1; then
    echo "$test: BUILD FAILED (see $build/$test/build.log)"
    status=1
    continue
  fi
  "$build/$test/$test" > "$build/$test/run.log" 2>&1
  if grep -q "^TEST PASS" "$build/$test/run.log" && ! grep -q "^FAIL" "$build/$test/run.log"; then
    echo "$test: pass"
  else
    echo "$test: FAIL"
    grep -E "FAIL|Error|error" "$build/$test/run.log" | head -20
    status=1
  fi
done

exit $status
