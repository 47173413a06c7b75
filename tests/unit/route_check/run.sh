#!/bin/sh
# The route check passes a clean case and flags every kind of miss in a bad one.
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
cases=$root/tests/cases
status=0

clean=$(python3 "$root/flow/check_route.py" --route "$cases/route_clean" --pending "$cases/route_clean/pending") \
  || { echo "FAIL clean case"; status=1; }
echo "$clean"
echo "$clean" | grep -q "4 router markers accepted at 2 notch pins" || { echo "FAIL notch pin markers not accepted"; status=1; }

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
# A second marker of one kind at a pin, one off the pin's span, one on the wrong layer, a spacing
# marker at a pin and one off the edge are all die-edge failures; one short is accepted.
echo "$output" | grep -q "FAIL route/drc/die-edge: 5 router markers" || { echo "FAIL notch markers miscounted"; status=1; }
echo "$output" | grep -q "1 router markers accepted at 1 notch pins" || { echo "FAIL accepted count"; status=1; }
sed 's/# none listed/route\/drc\/die-edge  listed to show a pending row/' "$cases/route_bad/pending" > /tmp/route_check_pending_$$
python3 "$root/flow/check_route.py" --route "$cases/route_bad" --pending /tmp/route_check_pending_$$ \
  | grep -q "pending route/drc/die-edge" || { echo "FAIL a listed row not shown as pending"; status=1; }
rm -f /tmp/route_check_pending_$$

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
