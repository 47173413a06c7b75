#!/usr/bin/env bash
# Build the mapping unit's testbench and run it on every mapping case.
set -euo pipefail
here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
build="${BUILD:-$root/build/mapping/unit}"
cases="${CASES:-$root/tests/cases}"

mkdir -p "$build"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_mapping --Mdir "$build" -o tb_mapping \
  "$root/rtl/rlm_pkg.sv" "$root/rtl/rlm_clock_gate.sv" "$root/rtl/rlm_mbist_collar.sv" \
  "$root/rtl/rlm_sram_256x32.sv" "$root/rtl/rlm_mapping.sv" \
  "$here/macro_models.sv" "$here/tb_mapping.sv" > "$build/verilator.log" 2>&1 \
  || { tail -40 "$build/verilator.log"; exit 1; }

shopt -s nullglob
files=("$cases"/mapping_*.hex)
if [ ${#files[@]} -eq 0 ]; then
  echo "no mapping cases in $cases"
  exit 1
fi
status=0
for file in "${files[@]}"; do
  "$build/tb_mapping" +case="$file" || status=1
done
exit $status
