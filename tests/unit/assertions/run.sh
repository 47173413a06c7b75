#!/bin/sh
# The RTL assertions on copies of the RTL with the logic that each guards broken: the bench must
# fail on that assertion after reset, and pass on the unbroken copy. Exits 1 otherwise.
# Usage: tests/unit/assertions/run.sh   (VERILATE names the compiler, Verilator by default)

set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/assertions
build=${BUILD_DIR:-$root/build}/assertions
verilate=${VERILATE:-verilator}
files=$(cd "$root" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
defines=$(cd "$root" && python3 -c 'import json; print(" ".join(f"-D{name}={value}" for name, value in json.load(open("design.json"))["bench"].get("defines", {}).items()))')
mkdir -p "$build"
status=0

# check FAULT ASSERTION: build the bench on the copy and run the workload from a random start.
# With no assertion named the run must pass, else it must stop on that assertion.
check() {
  fault=$1
  assertion=$2
  copy=$build/$fault
  python3 "$here/break_rtl.py" "$root/rtl" "$copy/rtl" "$fault" || { status=1; return; }
  sources=""
  for file in $files; do
    sources="$sources $copy/$file"
  done

  # shellcheck disable=SC2086
  if ! $verilate --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      --x-assign unique --x-initial unique --top-module rlm_tb -Mdir "$copy/obj" -o bench $defines \
      -I"$copy/rtl" -I"$root/tb" "$here/cell_models.sv" "$root"/tb/models/*.sv $sources "$root/tb/rlm_tb.sv" \
      > "$copy/build.log" 2>&1; then
    echo "FAIL $fault: the bench did not build (see $copy/build.log)"
    status=1
    return
  fi
  (cd "$root" && "$copy/obj/bench" +verilator+seed+1 +verilator+rand+reset+2 +test=workload +period_ns=0.678) \
    > "$copy/run.log" 2>&1

  fired=$(grep -E "Assertion failed|assertion failed" "$copy/run.log" | head -1)
  if [ -z "$assertion" ]; then
    if [ -n "$fired" ] || ! grep -q "^BENCH PASS" "$copy/run.log"; then
      echo "FAIL $fault: the unbroken RTL does not pass (see $copy/run.log)"
      status=1
    else
      echo "$fault: passes with no assertion failed"
    fi
  elif echo "$fired" | grep -q "$assertion"; then
    echo "$fault: fails on $assertion: $fired"
  else
    echo "FAIL $fault: $assertion did not fire (see $copy/run.log)"
    status=1
  fi
}

check none ""
check spacing interval_kept
check half c_half_apart
check length length_with_framing

[ $status -eq 0 ] && echo "TEST PASS" || echo "TEST FAIL"
exit $status
