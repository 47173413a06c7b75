#!/bin/sh
# The spare reach check on a small L with four groups: the good layout passes, each broken one fails

set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
work=${BUILD_DIR:-$root/build}/unit_spare_reach
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
rm -rf "$work"
mkdir -p "$work"
status=0

if ! python3 tests/cases/spare_reach/make_cases.py "$work" --platform "$platform" > "$work/make.log" 2>&1; then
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

reach() {
  case=$1
  shift
  python3 checks/spare_reach.py --def "$work/$case.def" --platform "$platform" "$@"
}

# Good layout: one cell 24.9 um from its group, fill, a tap and a macro set aside, a clock gate in g00 alone
expect_pass good "spare reach: PASS, 33 cells within 25 um of 4 complete groups, worst 24.90 um" reach good
expect_pass good_worst "24.90 um, g_lane[0].u_lane.edge_reg" cat "$work/good.log"
expect_pass good_aside "set aside: fill and taps 2, macros 1, spares 109" cat "$work/good.log"
expect_pass good_gates "groups holding icg: 1 of 4" cat "$work/good.log"
expect_pass good_limit "spare reach: PASS" reach far --limit 26.5

# Broken layouts
expect_fail far "g_lane[0].u_lane.edge_reg (SDFHx1_ASAP7_75t_L) at (44.93, 40.98) is 26.00 um" reach far
expect_fail removed "spare reach: FAIL, 6 of 33 cells over 25 um of 3 complete groups" reach good --remove-group g01
expect_fail incomplete "incomplete g01 at (44.93, 14.98): xnor2 0 of 1" reach incomplete
expect_pass incomplete_reach "spare reach: FAIL, 6 of 33 cells over 25 um of 3 complete groups" cat "$work/incomplete.log"
expect_fail wrong_master "spare_g02_nand21: NAND2x2_ASAP7_75t_L, not the mix's NAND2x1_ASAP7_75t_L" reach wrong_master
expect_fail unparsed "spare_g02_mux0: no role of the mix" reach unparsed
expect_fail not_fixed "spare_g03_flop2: PLACED, not FIXED" reach not_fixed
expect_fail no_groups "no spare groups" reach no_groups
expect_fail truncated "COMPONENTS is not closed" reach truncated
expect_fail missing "spare reach: FAIL, the layout could not be read" reach absent
expect_fail remove_absent "no group g07 to remove" reach good --remove-group g07
expect_fail no_nets "no NETS section" reach no_nets
expect_fail spare_open "spare_g02_nand21: input B open" reach spare_open
expect_fail tie_undriven "spare_g01_low: no spare tie cell drives it" reach tie_undriven

# Taken spares: a group with its only XOR2 or one of its four flops taken is no longer complete,
# while a taken clock gate leaves it complete
expect_pass good_taken "taken spares 0" cat "$work/good.log"
expect_fail taken_xor2 "incomplete g01 at (44.93, 14.98): xor2 0 of 1 (1 taken)" reach taken_xor2
expect_pass taken_xor2_reach "spare reach: FAIL, 6 of 33 cells over 25 um of 3 complete groups" cat "$work/taken_xor2.log"
expect_pass taken_xor2_count "groups incomplete through taken spares 1: g01" cat "$work/taken_xor2.log"
expect_fail taken_flop "incomplete g03 at (24.89, 64.94): flop 3 of 4 (1 taken)" reach taken_flop
expect_pass taken_flop_reach "spare reach: FAIL, 5 of 33 cells over 25 um of 3 complete groups" cat "$work/taken_flop.log"
expect_pass taken_icg "spare reach: PASS, 33 cells within 25 um of 4 complete groups" reach taken_icg
expect_pass taken_icg_count "taken spares 1: spare_g00_icg" cat "$work/taken_icg.log"
expect_pass taken_icg_gates "groups holding icg: 0 of 4" cat "$work/taken_icg.log"

# Open item: the far cell passes only within the count and distance that the pending row gives
printf 'spare_reach 1 of 33 placed cells lie 26.0 to 26.00 um from the nearest complete spare group\n' > "$work/pending_open"
printf 'spare_reach 1 of 33 placed cells lie 25.5 to 25.50 um from the nearest complete spare group\n' > "$work/pending_near"
printf 'spare_reach some placed cells lie out of reach\n' > "$work/pending_unparsed"
expect_pass open "spare reach: OPEN, 1 of 33 cells over 25 um, worst 26.00 um" reach far --pending "$work/pending_open"
expect_fail open_too_far "lists 1 at 25.5 um" reach far --pending "$work/pending_near"
expect_fail open_more_cells "spare reach: FAIL, 6 of 33 cells over 25 um" reach good --remove-group g01 --pending "$work/pending_open"
expect_fail open_unparsed "the open item could not be read" reach far --pending "$work/pending_unparsed"
expect_fail open_other_fault "not the mix's NAND2x1" reach wrong_master --pending "$work/pending_open"

[ $status -eq 0 ] && echo "TEST PASS" || echo "TEST FAIL"
exit $status
