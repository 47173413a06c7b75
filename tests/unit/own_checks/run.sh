#!/bin/sh
# The own checks on small good and broken inputs: each good one passes, each broken one fails with its message

set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/own_checks
cd "$root"
build=${BUILD_DIR:-$root/build}/own_check_cases
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
xprop=${XPROP:-sh tools/xprop.sh}
rm -rf "$build"
mkdir -p "$build"
status=0

expect_pass() {
  name=$1
  shift
  if "$@" > "$build/$name.log" 2>&1; then
    echo "$name: passes"
  else
    echo "FAIL $name: a good input failed (see $build/$name.log)"
    status=1
  fi
}

expect_fail() {
  name=$1
  message=$2
  shift 2
  "$@" > "$build/$name.log" 2>&1
  code=$?
  if [ $code -eq 0 ]; then
    echo "FAIL $name: a broken input passed (see $build/$name.log)"
    status=1
  elif ! grep -qF -- "$message" "$build/$name.log"; then
    echo "FAIL $name: exit $code without '$message' (see $build/$name.log)"
    status=1
  else
    echo "$name: fails with: $(grep -F -m1 -- "$message" "$build/$name.log")"
  fi
}

expect_line() {
  if grep -qF -- "$2" "$build/$1.log"; then
    echo "$1: prints: $2"
  else
    echo "FAIL $1: no '$2' in $build/$1.log"
    status=1
  fi
}

case_files() {
  python3 "$here/cases.py" "$1" "$2" "$build" --platform "$platform" > /dev/null || status=1
}

# Chain check
chains() {
  python3 flow/check_chains.py --def "$build/chains_$1.def" --platform "$platform" --chains "$build/chains_$1.txt"
}
for variant in good cut lockup unbalanced inverted corner order spare spare_open spare_taken spare_taken_si \
    spare_taken_tied_clock spare_taken_chained spare_taken_unlisted; do
  case_files chains $variant
done
expect_pass chains_good chains good
expect_fail chains_cut "chain 0: 0 scan loads after chain0_flop0" chains cut
expect_fail chains_lockup "changes clock with 0 lockup latches" chains lockup
expect_fail chains_unbalanced "chain lengths 3 to 5 differ by more than one" chains unbalanced
expect_fail chains_inverted "chain 1: an odd number of inverters before chain1_flop1" chains inverted
expect_fail chains_corner "chain 4: passes the inner corner 2 times" chains corner
expect_fail chains_order "chain 2 position 0: hand-off row chain2_flop1" chains order
expect_pass chains_spare chains spare
expect_fail chains_spare_open "spare flop spare_g00_flop2: SI open, not tied" chains spare_open
expect_pass chains_spare_taken chains spare_taken
expect_line chains_spare_taken "taken spare flop spare_g00_flop1, off the chains"
expect_fail chains_spare_taken_si "taken spare flop spare_g00_flop1: SI on fix_d from fix_gate/Y, not tied" chains spare_taken_si
expect_fail chains_spare_taken_tied_clock "taken spare flop spare_g00_flop1: CLK on the tie net spare_g00_low" \
  chains spare_taken_tied_clock
expect_pass chains_spare_taken_chained chains spare_taken_chained
expect_line chains_spare_taken_chained "taken spare flop spare_g00_flop1, in chain 0"
expect_fail chains_spare_taken_unlisted "chain 0: hand-off lists 3 flops, the DEF 4" chains spare_taken_unlisted

# SLVT share and utilization
utilization() {
  python3 checks/slvt_util.py --def "$build/utilization_$1.def" --platform "$platform" --netlist "$build/utilization_$1.v"
}
for variant in good slvt start unplaced; do
  case_files utilization $variant
done
expect_pass utilization_good utilization good
expect_fail utilization_slvt "SLVT holds 40.00% of the cells, over 35.0%" utilization slvt
expect_fail utilization_start "starting utilization 66.00%, not 63.0% within 1.0 point" utilization start
expect_fail utilization_unplaced "logic_0 (INVx1_ASAP7_75t_SL) is not placed" utilization unplaced

# Power against the peak
printf '{"figures": {"power_mw": 150.0, "macro_power_mw": 60.0}, "checks": {"ir": {"status": "pass"}}}\n' \
  > "$build/power_unchecked.json"
python3 - "$build/power_drop.json" "$build/power_no_drop.json" <<'PY'
import json, sys
report = json.load(open("tests/cases/power_report_covered.json"))
report["figures"]["ir_drop_pct"] = 3.5
json.dump(report, open(sys.argv[1], "w"))
del report["figures"]["ir_drop_pct"]
json.dump(report, open(sys.argv[2], "w"))
PY
expect_pass power_covered python3 checks/power_peak.py --multiple 48 tests/cases/power_report_covered.json
expect_pass power_covered_2_0 python3 checks/power_peak.py tests/cases/power_report_covered.json
expect_fail power_drop "the drop at 1.25 x peak is over 3.0%" \
  python3 checks/power_peak.py --multiple 48 "$build/power_drop.json"
expect_fail power_no_drop "the report has no ir_drop_pct" \
  python3 checks/power_peak.py --multiple 48 "$build/power_no_drop.json"
expect_fail power_short "sign-off power is 8.70 mW under the peak" \
  python3 checks/power_peak.py --multiple 48 tests/cases/power_report_short.json
expect_fail power_short_2_0 "sign-off power is 12.07 mW under the peak" \
  python3 checks/power_peak.py tests/cases/power_report_short.json
expect_fail power_unchecked "the report has no power check that ran" \
  python3 checks/power_peak.py --multiple 48 "$build/power_unchecked.json"

# Macros of 42.0 mW in sign-off's power cover the peak at 48 x 30.72 MHz (40.4 mW) but not at 52 (43.77 mW)
python3 - "$build/power_grade.json" <<'PY'
import json, sys
report = json.load(open("tests/cases/power_report_covered.json"))
report["figures"]["macro_power_mw"] = 42.0
report["checks"]["power"]["figures"]["macro_power_mw"] = 42.0
json.dump(report, open(sys.argv[1], "w"))
PY
expect_pass power_grade_1_x python3 checks/power_peak.py --multiple 48 "$build/power_grade.json"
expect_fail power_grade_2_0 "sign-off power is 1.77 mW under the peak" \
  python3 checks/power_peak.py "$build/power_grade.json"

# Bump feed points
# A pad on one strap of its rail fails at once. Straps moved by half a pitch give other feed
# points, which the comparison with the committed file then fails.
bumps() {
  python3 flow/bumps.py --def "$build/bumps_$1.def" --out "$build/bumps_$1.toml"
}
for variant in good thin moved; do
  case_files bumps $variant
done
expect_pass bumps_good bumps good
expect_fail bumps_thin "the VDD pad at 25.0, 25.0 lies on 1 straps of its rail" bumps thin
expect_pass bumps_moved bumps moved
expect_fail bumps_compare "differ" cmp "$build/bumps_good.toml" "$build/bumps_moved.toml"

# Clock slew, judged on pin tables from a stand-in for the layout tool
slew() {
  python3 checks/clock_slew.py --layout "$build/chains_good.def" --tool "python3 $here/slew_table.py $1" \
    --platform "$platform" --work "$build/slew_$1"
}
expect_pass slew_good slew good
expect_fail slew_over "shift_ss: 1 pins over the clock-path limit" slew over
expect_fail slew_unlimited "capture_ff: 1 clock pins have no clock-path limit" slew unlimited
expect_fail slew_missing "func_ff: no clock pins measured" slew missing
expect_fail slew_unread "unreadable row" slew unread
expect_fail slew_crash "the layout tool exited 1 in func" slew crash

# Four-state reset check of the RTL with the resets left high
expect_fail four_state_no_reset "est_tready x" $xprop +no_reset

[ $status -eq 0 ] && echo "TEST PASS" || echo "TEST FAIL"
exit $status
