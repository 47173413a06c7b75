#!/usr/bin/env bash
# Build the evaluation filter's testbench and run it on every filter case.
set -euo pipefail
here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
build="${BUILD:-$root/build/mapping/filter}"
cases="${CASES:-$root/tests/cases}"

mkdir -p "$build"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_eval_filter --Mdir "$build" -o tb_eval_filter \
  "$root/rtl/rlm_pkg.sv" "$root/rtl/rlm_eval_filter.sv" "$here/tb_eval_filter.sv" \
  > "$build/verilator.log" 2>&1 || { tail -40 "$build/verilator.log"; exit 1; }

shopt -s nullglob
files=("$cases"/eval_filter_*.hex)
if [ ${#files[@]} -eq 0 ]; then
  echo "no filter cases in $cases"
  exit 1
fi
status=0
for file in "${files[@]}"; do
  "$build/tb_eval_filter" +case="$file" || status=1
done
exit $status
