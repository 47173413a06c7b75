#!/bin/sh
# The equiv reference on a two-macro netlist with a one-flop TAP, and on broken new netlists

set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
cases=tests/cases/reference_netlist
cd "$root"
build=${BUILD_DIR:-$root/build}/reference_netlist_cases
rm -rf "$build"
mkdir -p "$build"
status=0

make_reference() {
  python3 flow/eco/reference_netlist.py --base "$cases/base.v" --synth "$cases/$1" --out "$build/$1.out" --macros 2
}

# Good case: both gates added, each macro clocked by its own gate
if make_reference synth.v > "$build/good.log" 2>&1 \
    && grep -q 'fakeram_256x64 \\u_one.u_ram' "$build/synth.v.out" \
    && grep -q '\.clk(\\u_one.ram_clk )' "$build/synth.v.out" \
    && grep -q '\.ENA(\\u_two._02_ )' "$build/synth.v.out" \
    && [ "$(grep -c 'u_ram_gate.u_icg' "$build/synth.v.out")" -eq 2 ] \
    && grep -q 'AND3x1_ASAP7_75t_L \\u_tap._51_' "$build/synth.v.out" \
    && grep -q '\.A(_20_ )' "$build/synth.v.out" \
    && ! grep -q 'u_tap._31_' "$build/synth.v.out"; then
  echo "good: passes"
else
  echo "FAIL good: no reference with both gates (see $build/good.log)"
  status=1
fi

expect_fail() {
  name=$1
  message=$2
  make_reference "$name.v" > "$build/$name.log" 2>&1
  if [ $? -eq 0 ] || ! grep -qF -- "$message" "$build/$name.log"; then
    echo "FAIL $name: not refused with '$message' (see $build/$name.log)"
    status=1
  else
    echo "$name: fails with: $(grep -F -m1 -- "$message" "$build/$name.log")"
  fi
}

expect_fail synth_missing_gate "do not pair by name"
expect_fail synth_wrong_enable "its gate's enable is not the macro's ce_in"
expect_fail synth_wrong_test_enable "its gate is not on clk and scan_en"
expect_fail synth_tap_unmatched "boundary net _40_ matches 0 nets"

[ $status -eq 0 ] && echo "TEST PASS" || echo "TEST FAIL"
exit $status
