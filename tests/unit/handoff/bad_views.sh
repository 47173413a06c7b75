#!/bin/bash
# The read-back passes the hand-off views and fails on copies with a wrong LEF size, a Liberty
# without a port and an SDC that leaves an output unconstrained. It needs make handoff first.
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
views=${HANDOFF_DIR:-build/handoff}
work=${HANDOFF_WORK:-build/handoff_work/test}
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}

if [ ! -f "$views/SHA256SUMS" ]; then
  echo "FAIL no hand-off views in $views: run make handoff first"
  exit 1
fi
if [ -z "${LAYOUT:-}" ]; then
  echo "FAIL no layout command in LAYOUT"
  exit 1
fi
rm -rf "$work"
mkdir -p "$work"
status=0

# A case is a folder of links to the good views, with one file replaced.
make_case() {
  mkdir -p "$work/$1/views"
  for file in "$root/$views"/*; do
    ln -s "$file" "$work/$1/views/$(basename "$file")"
  done
  rm "$work/$1/views/$2"
}

readback() {
  python3 checks/handoff_readback.py --views "$work/$1/views" --platform "$platform" --work "$work/$1/readback" \
    "${@:2}" > "$work/$1.log" 2>&1
}

expect_failure() {
  if readback "$1" "${@:3}"; then
    echo "FAIL the $1 case passed"
    status=1
  elif ! grep -qF "$2" "$work/$1.log"; then
    echo "FAIL the $1 case failed without: $2"
    tail -5 "$work/$1.log"
    status=1
  else
    echo "$1: $(grep -F "$2" "$work/$1.log" | head -1)"
    tail -1 "$work/$1.log"
  fi
}

# Good views, read without the timing sessions
mkdir -p "$work/good"
ln -s "$root/$views" "$work/good/views"
if readback good --no-timing; then
  tail -1 "$work/good.log"
else
  echo "FAIL the good views failed"
  tail -5 "$work/good.log"
  status=1
fi

# LEF one micron wider than the die
make_case lef_size rlm.lef
python3 - "$views/rlm.lef" "$work/lef_size/views/rlm.lef" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
wider = re.sub(r"^  SIZE (\S+) BY", lambda match: f"  SIZE {float(match.group(1)) + 1:g} BY", text, count=1, flags=re.M)
assert wider != text, "no SIZE"
open(sys.argv[2], "w").write(wider)
PYTHON
expect_failure lef_size "differs from the die" --no-timing

# Liberty at TT without the pin est_tvalid
make_case liberty_port rlm_tt.lib
python3 - "$views/rlm_tt.lib" "$work/liberty_port/views/rlm_tt.lib" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
cut = re.sub(r'^    pin\("est_tvalid"\) \{\n.*?^    \}\n', "", text, count=1, flags=re.S | re.M)
assert cut != text, "no pin est_tvalid"
open(sys.argv[2], "w").write(cut)
PYTHON
expect_failure liberty_port "port est_tvalid is in" --no-timing

# Functional SDC at SS without the output delays of ring_out_data[3]
make_case sdc_open rlm_func_ss.sdc
grep -v -F 'get_ports {ring_out_data[3]}]' "$views/rlm_func_ss.sdc" | grep -v '^set_load .*ring_out_data\[3\]' \
  > "$work/sdc_open/views/rlm_func_ss.sdc"
grep -F 'ring_out_data[3]' "$views/rlm_func_ss.sdc" | grep -q set_output_delay \
  || { echo "FAIL the SDC case was not made"; status=1; }
expect_failure sdc_open "readback unconstrained func SS ring_out_data[3]"

[ $status -eq 0 ] && echo "TEST PASS" || echo "TEST FAIL"
exit $status
