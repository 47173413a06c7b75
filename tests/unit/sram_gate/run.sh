#!/bin/sh
# SRAM clock gates in the wrappers and in the block's bench, on the RTL and on broken copies
# Usage: tests/unit/sram_gate/run.sh   (exits 1 unless the RTL passes and every copy fails as named;
# VERILATE names the compiler, Verilator by default, and JOBS its threads)

set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/sram_gate
build=${BUILD_DIR:-$root/build}/sram_gate
verilate=${VERILATE:-verilator}
jobs=${JOBS:-4}
files=$(cd "$root" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
defines=$(cd "$root" && python3 -c 'import json; print(" ".join(f"-D{name}={value}" for name, value in json.load(open("design.json"))["bench"].get("defines", {}).items()))')
status=0
mkdir -p "$build"

# The bench's runs as sign-off gives them, one a line, with the clk period last
python3 -c 'import json, sys
design = json.load(open(sys.argv[1]))
period = design["clocks"][0]["period_ns"]
for plusargs in design["bench"]["plusargs"]:
    print(plusargs, "+period_ns=%s" % period)' "$root/design.json" > "$build/runs.txt" \
  || { echo "FAIL the bench's runs could not be read from design.json"; exit 1; }

# Wrapper bench
# wrapper FAULT CHECKS: with no check named the bench must pass, else it must report every check named
wrapper() {
  fault=$1
  expected=$2
  copy=$build/wrapper_$fault
  python3 "$here/break_rtl.py" "$root/rtl" "$copy/rtl" "$fault" > "$copy.break.log" || { status=1; return; }
  if ! $verilate --binary --timing --assert -j "$jobs" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      --x-assign unique --x-initial unique --top-module sram_gate_tb -Mdir "$copy/obj" -o bench \
      "$copy/rtl/rlm_clock_gate.sv" "$copy/rtl/rlm_mbist_collar.sv" "$copy/rtl/rlm_sram_256x64.sv" \
      "$copy/rtl/rlm_sram_256x128.sv" "$copy/rtl/rlm_sram_256x32.sv" "$root"/tb/models/*.sv \
      "$here/cell_models.sv" "$here/gate_monitor.sv" "$here/sram_gate_tb.sv" > "$copy/build.log" 2>&1; then
    echo "FAIL wrapper $fault: the bench did not build (see $copy/build.log)"
    status=1
    return
  fi
  "$copy/obj/bench" +verilator+seed+1 +verilator+rand+reset+2 > "$copy/run.log" 2>&1

  if [ -z "$expected" ]; then
    if grep -q "^TEST PASS" "$copy/run.log" && ! grep -q "^FAIL" "$copy/run.log"; then
      echo "wrapper $fault: pass, $(grep '^macro edges' "$copy/run.log")"
    else
      echo "FAIL wrapper $fault: the RTL does not pass (see $copy/run.log)"
      grep "^FAIL" "$copy/run.log" | head -5
      status=1
    fi
  elif grep -q "^TEST PASS" "$copy/run.log"; then
    echo "FAIL wrapper $fault: the bench passed (see $copy/run.log)"
    status=1
  else
    for check in $expected; do
      if grep -q "^FAIL $check" "$copy/run.log"; then
        echo "wrapper $fault: fails on $(grep -m1 "^FAIL $check" "$copy/run.log")"
      else
        echo "FAIL wrapper $fault: no $check (see $copy/run.log)"
        status=1
      fi
    done
  fi
}

wrapper none ""
wrapper collar_ignored "gate_edge_missing bist_result"
wrapper scan_ignored "gate_edge_missing scan_shift"
wrapper reset_open gate_clocked_in_reset
wrapper enable_stuck "gate_edge_extra read_held"
wrapper no_gate "gate_edge_extra read_held"
wrapper and_gate gate_edge_misaligned

# Block bench
# block FAULT RUN CHECK: build the locked bench on the copy with the monitors and the spoiling
# macros. With no fault every run must pass with 18 monitors reporting and none failing; else the
# named run must fail, on the monitor's check if one is named.
block() {
  fault=$1
  only=$2
  expected=$3
  copy=$build/block_$fault
  python3 "$here/break_rtl.py" "$root/rtl" "$copy/rtl" "$fault" > "$copy.break.log" || { status=1; return; }
  sources=""
  for file in $files; do
    sources="$sources $copy/$file"
  done

  # shellcheck disable=SC2086
  if ! $verilate --binary --timing -j "$jobs" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      --x-assign unique --x-initial unique --top-module rlm_tb -Mdir "$copy/obj" -o bench $defines \
      -I"$copy/rtl" -I"$root/tb" "$here/cell_models.sv" "$here/poison_models.sv" "$here/gate_monitor.sv" $sources \
      "$here/bind_monitors.sv" "$root/tb/rlm_tb.sv" > "$copy/build.log" 2>&1; then
    echo "FAIL block $fault: the bench did not build (see $copy/build.log)"
    status=1
    return
  fi

  number=0
  while read -r plusargs; do
    number=$((number + 1))
    case " $plusargs " in
      *" $only "*) ;;
      *) [ -n "$only" ] && continue ;;
    esac
    log=$copy/run$number.log
    # shellcheck disable=SC2086
    (cd "$root" && "$copy/obj/bench" $plusargs) > "$log" 2>&1
    monitors=$(grep -c "^MONITOR .* 0 failures" "$log")
    spoilers=$(grep -c "^POISON " "$log")
    passed=no
    if grep -q "^BENCH PASS" "$log" && ! grep -q "^BENCH FAIL\|^FAIL" "$log"; then
      passed=yes
    fi
    if [ -z "$only" ]; then
      if [ $passed = yes ] && [ "$monitors" = 18 ] && [ "$spoilers" = 18 ]; then
        echo "block $fault, $plusargs: pass, 18 monitors"
      else
        echo "FAIL block $fault, $plusargs: $monitors monitors clean, $spoilers macros spoiling (see $log)"
        grep -m5 "^FAIL\|^ERROR\|^BENCH" "$log"
        status=1
      fi
    elif [ $passed = no ] && { [ -z "$expected" ] || grep -q "^FAIL $expected" "$log"; }; then
      echo "block $fault, $plusargs: fails on $(grep -m1 "^FAIL $expected\|^ERROR" "$log")"
    else
      echo "FAIL block $fault, $plusargs: did not fail${expected:+ on $expected} (see $log)"
      status=1
    fi
  done < "$build/runs.txt"
  [ "$number" -gt 0 ] || { echo "FAIL block $fault: no runs"; status=1; }
}

block none "" ""
block late_reader +test=ring ""
block no_gate +test=workload gate_edge_extra

[ $status -eq 0 ] && echo "TEST PASS" || echo "TEST FAIL"
exit $status
