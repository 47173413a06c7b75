#!/bin/sh
# The floorplan check passes the frozen L at 63% and fails a netlist or an outline that moved.
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
work=$(mktemp -d /tmp/floorplan_check.XXXXXX)
status=0

python3 "$root/tests/unit/floorplan_check/make_case.py" --platform "$platform" --out "$work" \
  || { echo "FAIL the case could not be written"; rm -rf "$work"; exit 1; }

check() {
  python3 "$root/flow/check_floorplan.py" --def "$work/$1" --platform "$platform" --flow "$root/flow" \
    --netlist "$work/$2"
}

# Good case
output=$(check placed.def start_63.v)
result=$?
echo "$output"
[ $result -eq 0 ] || { echo "FAIL the frozen L at 63% did not pass"; status=1; }
echo "$output" | grep -q "^start_utilization_pct 63.00$" || { echo "FAIL starting utilization not reported as 63.00"; status=1; }

# A netlist that fills the core to 65% or 61.5%
for case in start_65.v:65.00 start_61.v:61.50; do
  netlist=${case%%:*}
  output=$(check placed.def "$netlist")
  result=$?
  echo "$output" | grep -E "^(start_utilization_pct|FAIL)"
  [ $result -ne 0 ] || { echo "FAIL $netlist passed"; status=1; }
  echo "$output" | grep -q "^FAIL starting utilization ${case##*:}% of the fixed L core" \
    || { echo "FAIL $netlist: utilization not flagged"; status=1; }
done

# An outline wider than the frozen one
output=$(check moved.def start_63.v)
result=$?
echo "$output" | grep "^FAIL"
[ $result -ne 0 ] || { echo "FAIL the moved outline passed"; status=1; }
echo "$output" | grep -q "^FAIL width 251.370 um differs from the fixed 246.348 um" \
  || { echo "FAIL the moved outline was not flagged"; status=1; }

# Spare cells, a plain flop among them, trip no flop rule, while a plain flop of the design does
output=$(check spares.def start_63.v)
result=$?
echo "$output" | grep -E "^(spare_|scan_flops|plain_|FAIL)"
[ $result -eq 0 ] || { echo "FAIL the spare cells did not pass"; status=1; }
echo "$output" | grep -q "^spare_cells 3$" || { echo "FAIL spare cells not counted"; status=1; }
output=$(check plain.def start_63.v)
result=$?
echo "$output" | grep "^FAIL"
[ $result -ne 0 ] || { echo "FAIL the plain flop passed"; status=1; }
echo "$output" | grep -q "^FAIL u_lane.plain_reg: plain flop outside the TAP" \
  || { echo "FAIL the plain flop was not flagged"; status=1; }

rm -rf "$work"
[ $status -eq 0 ] && echo "TEST PASS" || echo "TEST FAIL"
exit $status
