#!/bin/sh
# Proves on rlm_mbist the rules for bist_active and bist_start that the mutant 32 proof assumes; exits 1
# unless the proof passes. --broken runs it on a copy whose run ends when collar 0 alone is done, which
# must not be proved. (BUILD_DIR moves the work folder.)

set -u
root=$(cd "$(dirname "$0")/../../../.." && pwd)
here=$(cd "$(dirname "$0")" && pwd)
name=mutant32-controller
expect=PASS
if [ "${1:-}" = --broken ]; then
  name=$name-broken
  expect=FAIL
fi
build=${BUILD_DIR:-$root/build/proofs/mutants}/$name
rm -rf "$build"
mkdir -p "$build"
cd "$build" || exit 1
cp "$root/rtl/rlm_sync.sv" "$root/rtl/rlm_mbist.sv" "$here/buffer.sv" "$root/tests/proofs/mutants/reset_rule.sv" \
  "$here/controller.sv" "$here/controller.sby" .
if [ "$expect" = FAIL ]; then
  sed -i 's/assign all_done = &collar_done;/assign all_done = collar_done[0];/' rlm_mbist.sv
  grep -q "assign all_done = collar_done\[0\];" rlm_mbist.sv || { echo "$name: FAIL (no broken copy)"; exit 1; }
fi
timeout "${PROOF_SECONDS:-1800}" sby -f controller.sby > sby.log 2>&1
status=$(awk '{print $1}' controller/status 2>/dev/null)
grep -E "summary|DONE" sby.log | tail -4
case "$expect:$status" in
  PASS:PASS)
    echo "$name: PROVED"
    exit 0
    ;;
  FAIL:FAIL | FAIL:UNKNOWN)
    echo "$name: not proved ($status), as expected"
    exit 0
    ;;
esac
echo "$name: FAIL (prover status ${status:-none}, expected $expect, see $build/sby.log)"
exit 1
