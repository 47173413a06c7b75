#!/bin/sh
# The bench's resets run from random start states, one for each simulator seed from 1 to SEEDS
# (96 by default), four at a time; exits 1 unless every run passes.
# Usage: tests/unit/assertions/seeds.sh   (VERILATE names the compiler, Verilator by default)

set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/assertions
build=${BUILD_DIR:-$root/build}/assertion_seeds
verilate=${VERILATE:-verilator}
seeds=${SEEDS:-96}
files=$(cd "$root" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
defines=$(cd "$root" && python3 -c 'import json; print(" ".join(f"-D{name}={value}" for name, value in json.load(open("design.json"))["bench"].get("defines", {}).items()))')
rm -rf "$build"
mkdir -p "$build/runs"

# Bench as sign-off builds it
cd "$root"
# shellcheck disable=SC2086
$verilate --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique --top-module rlm_tb -Mdir "$build/obj" -o bench $defines \
  -Irtl -Itb "$here/cell_models.sv" tb/models/*.sv $files tb/rlm_tb.sv > "$build/build.log" 2>&1 \
  || { tail -20 "$build/build.log"; echo "FAIL the bench did not build"; exit 1; }

# The plusargs of sign-off's resets run, with the random start drawn from each seed
seq 1 "$seeds" | xargs -P 4 -I SEED sh -c \
  "'$build/obj/bench' +verilator+seed+SEED +test=resets +seed=1 +verilator+rand+reset+2 +period_ns=0.678 \
   > '$build/runs/SEED.log' 2>&1"

failed=0
for seed in $(seq 1 "$seeds"); do
  log=$build/runs/$seed.log
  if ! grep -q "^BENCH PASS" "$log" || grep -q -E "BENCH FAIL|Assertion failed|%Error" "$log"; then
    failed=$((failed + 1))
    echo "seed $seed: $(grep -m1 -E 'Assertion failed|%Error|BENCH FAIL' "$log")"
  fi
done
echo "$((seeds - failed)) of $seeds seeds pass the resets run"
[ $failed -eq 0 ]
