#!/bin/sh
# The route check passes a clean case and flags every kind of miss in a bad one.
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
cases=$root/tests/cases
status=0

python3 "$root/flow/check_route.py" --route "$cases/route_clean" --pending "$cases/route_clean/pending" \
  || { echo "FAIL clean case"; status=1; }

output=$(python3 "$root/flow/check_route.py" --route "$cases/route_bad" --pending "$cases/route_bad/pending")
if [ $? -eq 0 ]; then
  echo "FAIL bad case passed"
  status=1
fi
echo "$output"
for key in unrouted_nets unconnected_supply_pins notch_wires grid_VDD placement slack/func_ss/hold slack/bist_ss/setup \
  drc/die-edge drc/Metal_Spacing/M4; do
  echo "$output" | grep -q "FAIL route/$key:" || { echo "FAIL not flagged: $key"; status=1; }
done
echo "$output" | grep -q "grid_VSS" && { echo "FAIL flagged a connected grid"; status=1; }

printf 'func_ss setup_wns_ps 1.0\n' > /tmp/route_check_$$.txt
mkdir -p /tmp/route_check_$$ && cp "$cases"/route_clean/* /tmp/route_check_$$/ && mv /tmp/route_check_$$.txt /tmp/route_check_$$/timing.txt
python3 "$root/flow/check_route.py" --route /tmp/route_check_$$ --pending "$cases/route_clean/pending" \
  && { echo "FAIL unparsed report passed"; status=1; }
rm -rf /tmp/route_check_$$

mkdir -p /tmp/route_check_$$ && cp "$cases"/route_clean/* /tmp/route_check_$$/
grep -v '^notch_wires' "$cases/route_clean/connectivity.txt" > /tmp/route_check_$$/connectivity.txt
python3 "$root/flow/check_route.py" --route /tmp/route_check_$$ --pending "$cases/route_clean/pending" \
  && { echo "FAIL report without the notch line passed"; status=1; }
rm -rf /tmp/route_check_$$

[ $status -eq 0 ] && echo "TEST PASS" || echo "TEST FAIL"
exit $status
