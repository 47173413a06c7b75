#!/bin/sh
# The metal-only comparison of an ECO layout with its start, on a small layout and broken copies

set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
work=${BUILD_DIR:-$root/build}/unit_metal_only
start=tests/cases/metal_only/start.def
rm -rf "$work"
mkdir -p "$work"
status=0

compare() {
  python3 flow/eco/route_compare.py --start "$start" --layout "$work/$1.def" --metal-only > "$work/$1.log" 2>&1
}

# A spare taken and a wire moved: only wires change
sed -e 's/( spare_g00_and20 A ) ( spare_g00_and20 B ) ;/;/' \
    -e 's/( u_a Y ) ( u_b A )/( u_a Y ) ( u_b A ) ( spare_g00_and20 A ) ( spare_g00_and20 B )/' \
    -e 's/( 2300 \* )/( 3300 * )/' "$start" > "$work/good.def"
if compare good && grep -q "metal only, 4 cells" "$work/good.log"; then
  echo "good: passes"
else
  echo "FAIL good: a wire-only change failed (see $work/good.log)"
  status=1
fi

expect_fail() {
  name=$1
  message=$2
  if compare "$name" || ! grep -qF -- "$message" "$work/$name.log"; then
    echo "FAIL $name: not refused with '$message' (see $work/$name.log)"
    status=1
  else
    echo "$name: fails with: $(grep -F -m1 -- "$message" "$work/$name.log")"
  fi
}

sed 's/FILLER_0_1 FILLER_ASAP7_75t_L + PLACED ( 4320/FILLER_0_1 FILLER_ASAP7_75t_L + PLACED ( 4536/' "$start" > "$work/fill_moved.def"
expect_fail fill_moved "cells_moved 1, fill included; moved FILLER_0_1"
sed 's/u_b NAND2x1_ASAP7_75t_L/u_b NAND2x2_ASAP7_75t_L/' "$start" > "$work/resized.def"
expect_fail resized "cells_resized 1"
grep -v "u_a INVx1" "$start" > "$work/removed.def"
expect_fail removed "cells_removed 1"
sed 's/^END COMPONENTS/    - u_c INVx1_ASAP7_75t_L + PLACED ( 5400 1080 ) N ;\nEND COMPONENTS/' "$start" > "$work/added.def"
expect_fail added "cells_added 1"

[ $status -eq 0 ] && echo "TEST PASS" || echo "TEST FAIL"
exit $status
