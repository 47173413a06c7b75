#!/bin/sh
# The own checks of the finished layout, each run on a broken copy of it; exits 1 unless every one fails
# Usage: tests/unit/own_checks/faults.sh NETLIST CHAINS DATABASE BUILD [DEF]   (VERILATE, XPROP_NETLIST and LAYOUT name the tools;
# DEF defaults to the one beside the database)

set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/own_checks
cd "$root"
netlist=$(realpath -e "$1") || { echo "FAIL netlist $1 not found"; exit 1; }
chains=$(realpath -e "$2") || { echo "FAIL chain order $2 not found"; exit 1; }
database=$(realpath -e "$3") || { echo "FAIL database $3 not found"; exit 1; }
mkdir -p "$4"
build=$(realpath "$4")
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
: "${VERILATE:?FAIL VERILATE names no compiler}" "${XPROP_NETLIST:?FAIL XPROP_NETLIST names no simulation}"
: "${LAYOUT:?FAIL LAYOUT names no layout tool}"
status=0

# expect_fail NAME MESSAGE COMMAND...: the command must exit non-zero and print MESSAGE
expect_fail() {
  name=$1
  message=$2
  shift 2
  start=$(date +%s)
  "$@" > "$build/$name.log" 2>&1
  code=$?
  seconds=$(($(date +%s) - start))
  if [ $code -eq 0 ]; then
    echo "FAIL $name: the check passed a broken input (see $build/$name.log)"
    status=1
  elif ! grep -qF -- "$message" "$build/$name.log"; then
    echo "FAIL $name: exit $code without '$message' (see $build/$name.log)"
    status=1
  else
    echo "$name: fails as it should in $seconds s: $(grep -F -m1 -- "$message" "$build/$name.log")"
  fi
}

# Scan shift with one flop of chain 3 fed a constant in place of its neighbour
length=$(awk '$1 == 3' "$chains" | wc -l)
flop=$(awk -v middle=$((length / 2)) '$1 == 3 && $2 == middle { print $3 }' "$chains")
python3 "$here/break_netlist.py" "$netlist" "$build/scan_input_tied.v" --tie-scan-input "$flop" || exit 1
expect_fail scan_shift "FAIL chain 3 cycle" \
  sh tests/scan/run.sh "$build/scan_input_tied.v" "$chains" "$build/scan_shift"

# TAP sequence with tap_tdo undriven
python3 "$here/break_netlist.py" "$netlist" "$build/tdo_undriven.v" --undrive tap_tdo || exit 1
version=$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["defines"]["RELEASE_VERSION"])') \
  || { echo "FAIL no release version in design.json"; exit 1; }
expect_fail tap_sequence "clean: FAIL IDCODE after reset" \
  sh checks/tap_gate_sim.sh "$build/tdo_undriven.v" "$build/tap_gate" "$version"

# Four-state reset check with tap_tdo_en undriven
python3 "$here/break_netlist.py" "$netlist" "$build/tdo_en_undriven.v" --undrive tap_tdo_en || exit 1
expect_fail four_state "tap_tdo_en z" \
  env XPROP_BUILD="$build/xprop" $XPROP_NETLIST "$build/tdo_en_undriven.v"

# Clock slew against a limit that the slow corner's tree cannot meet
expect_fail clock_slew "pins over the clock-path limit" \
  python3 checks/clock_slew.py --layout "$database" --tool "$LAYOUT" --platform "$platform" --work "$build/clock_slew" \
  --extra-sdc "$root/tests/cases/clock_path_limit.sdc"

# SRAM clock paths against a limit under their slowest pin
expect_fail macro_clocks "macro clocks: FAIL" \
  env MACRO_CLOCKS_LAYOUT="$database" MACRO_CLOCKS_CORNER=SS MACRO_CLOCKS_LIMIT=40 \
  MACRO_CLOCKS_OUT="$build/macro_clocks.tsv" $LAYOUT flow/macro_clocks.tcl

# Spare reach without the group that alone reaches the most cells. The layout as it stands must
# pass first, or the removed group would prove nothing. Both runs take the open item of the pending
# list, which the copy without the group must still exceed.
def=${5:-${database%.odb}.def}
if [ ! -f "$def" ]; then
  echo "FAIL spare_reach: DEF $def not found"
  status=1
elif ! python3 checks/spare_reach.py --def "$def" --platform "$platform" --pending "$root/signoff/pending" \
    > "$build/spare_reach_layout.log" 2>&1; then
  echo "FAIL spare_reach: the layout fails the reach check as it stands (see $build/spare_reach_layout.log)"
  status=1
else
  group=$(awk '/^most needed group/ { sub(":", "", $4); print $4 }' "$build/spare_reach_layout.log")
  if [ -z "$group" ]; then
    echo "FAIL spare_reach: every cell has two complete groups within reach, so no one group removed shows a failure"
    status=1
  else
    expect_fail spare_reach "spare reach: FAIL" \
      python3 checks/spare_reach.py --def "$def" --platform "$platform" --remove-group "$group" \
      --pending "$root/signoff/pending"
  fi
fi

[ $status -eq 0 ] && echo "TEST PASS" || echo "TEST FAIL"
exit $status
