#!/bin/sh
# The DRC window check on clips of a small die: two good draws and broken ones

set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
work=${BUILD_DIR:-$root/build}/unit_drc_windows
rm -rf "$work"
mkdir -p "$work"
status=0

if ! python3 tests/unit/drc_windows/make_windows.py "$work" > "$work/make.log" 2>&1; then
  cat "$work/make.log"
  echo "TEST FAIL"
  exit 1
fi

expect_pass() {
  name=$1
  message=$2
  shift 2
  if ! "$@" > "$work/$name.log" 2>&1; then
    echo "FAIL $name: a good input failed (see $work/$name.log)"
    status=1
  elif ! grep -qF -- "$message" "$work/$name.log"; then
    echo "FAIL $name: passed without '$message' (see $work/$name.log)"
    status=1
  else
    echo "$name: passes with: $message"
  fi
}

expect_fail() {
  name=$1
  message=$2
  shift 2
  "$@" > "$work/$name.log" 2>&1
  code=$?
  if [ $code -eq 0 ]; then
    echo "FAIL $name: a broken input passed (see $work/$name.log)"
    status=1
  elif ! grep -qF -- "$message" "$work/$name.log"; then
    echo "FAIL $name: exit $code without '$message' (see $work/$name.log)"
    status=1
  else
    echo "$name: fails with: $(grep -F -m1 -- "$message" "$work/$name.log")"
  fi
}

check() {
  python3 checks/drc_windows.py --layout "$work/layout.gds" "$@"
}

# Good draws: five windows of twenty, one of them with no routing, and one window of the die empty
expect_pass good "union: 5 of 20 windows" check --windows 20 --list "$work/windows.tsv" "$work/draw_a" "$work/draw_b"
expect_pass empty_window "1 windows hold nothing of the layout; the union covers 5 of the 19 that do" cat "$work/good.log"
expect_pass listed "draw_b	window1.gds	1	2" cat "$work/windows.tsv"

# Broken inputs
expect_fail unreadable "window1.gds cannot be read" check "$work/draw_a" "$work/unreadable"
expect_fail no_windows "empty has no drc/window*.gds" check "$work/draw_a" "$work/empty"
expect_fail no_layout "missing.gds cannot be read" python3 checks/drc_windows.py --layout "$work/missing.gds" "$work/draw_a"
expect_fail off_grid "the clips reach 5.550 um past their windows" check "$work/draw_a" "$work/off_grid"
expect_fail missing_shape "missing_shape/drc/window0.gds matches 0 windows of the grid" check "$work/draw_a" "$work/missing_shape"
expect_fail other_die "spans (0,0;60000,40000), not the die" check "$work/draw_a" "$work/other_die"
expect_fail grid_count "the grid has 5 x 4 = 20 windows, not 525" check --windows 525 "$work/draw_a"

[ $status -eq 0 ] && echo "TEST PASS" || echo "TEST FAIL"
exit $status
