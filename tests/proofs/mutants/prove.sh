#!/bin/bash
# Proves a mutated unit equal to the RTL unit at its ports; exits 0 only on the expected verdict.
# Usage: tests/proofs/mutants/prove.sh FOLDER [--killed | --broken | --short-reset | --search]
# (BUILD_DIR moves the work folder, PROOF_SECONDS limits the prover, 1800 s by default)

set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
common="$root/tests/proofs/mutants"
folder=$(cd "$1" && pwd)
name=$(basename "$folder")
shift

edit="$folder/mutation"
expect=proved
reset_length=8
# --killed: the proof must not pass for a mutant that the bench kills. The other modes search the
# ports alone to a bounded depth: --broken must find a difference for a non-equivalent edit and
# --short-reset one for the mutant under one-edge reset pulses, while --search looks for one under
# the interface's reset rule, which proves nothing if none is found.
case "${1:-}" in
  "") ;;
  --killed)
    edit="$folder/killed"
    expect=not_proved
    name="$name-killed"
    ;;
  --broken)
    edit="$folder/broken"
    expect=difference
    name="$name-broken"
    ;;
  --short-reset)
    expect=difference
    reset_length=1
    name="$name-short-reset"
    ;;
  --search)
    expect=bounded
    name="$name-search"
    ;;
  *)
    echo "usage: $0 FOLDER [--killed | --broken | --short-reset | --search]"
    exit 1
    ;;
esac
build=${BUILD_DIR:-$root/build/proofs/mutants}/$name

for needed in "$edit" "$folder/miter.sv" "$folder/sources" "$folder/model_options" "$folder/proof.sby"; do
  if [ ! -f "$needed" ]; then
    echo "$name: $needed is missing"
    exit 1
  fi
done

rm -rf "$build"
mkdir -p "$build"
cd "$build" || exit 1
started=$(date +%s)

# Mutated copy
unit=$(awk '$1 == "module" {print $2}' "$edit")
if ! python3 "$common/mutate.py" "$edit" --root "$root" -o mutant.sv > mutate.log 2>&1; then
  cat mutate.log
  echo "$name: FAIL (no mutated copy)"
  exit 1
fi

# Miter of both copies
sources=$(sed -e 's/#.*//' -e '/^ *$/d' -e "s|^|$root/|" "$folder/sources" | tr '\n' ' ')
cat > miter.ys <<SCRIPT
read_verilog -lib $common/cells.v
read_slang --ignore-assertions --top $unit --top ${unit}_mutant $sources mutant.sv
read_verilog -sv -formal -DRESET_LENGTH=$reset_length $common/reset_rule.sv $folder/miter.sv
hierarchy -check -top miter
proc
flatten
memory_collect
memory_map
opt_clean
write_json miter.json
SCRIPT
if ! yosys -q -l yosys.log miter.ys > /dev/null 2>&1; then
  grep -i -m 5 error yosys.log
  echo "$name: FAIL (the miter does not build, see $build/yosys.log)"
  exit 1
fi

# Single-clock model with the invariants, or with the port assertions alone for the search
mapfile -t options < <(sed -e 's/^ *#.*//' -e '/^ *$/d' "$folder/model_options")
if [ "$expect" = difference ] || [ "$expect" = bounded ]; then
  options+=(--no-invariants)
fi
if ! python3 "$common/miter_model.py" miter.json model.json --top miter "${options[@]}" > model.log 2>&1; then
  cat model.log
  echo "$name: FAIL (no model)"
  exit 1
fi
cat model.log

cp "$folder/proof.sby" proof.sby
if [ "$expect" = difference ] || [ "$expect" = bounded ]; then
  depth=$(awk '$1 == "depth" {print $2}' "$edit")
  sed -i -e 's/^mode prove/mode bmc/' -e "s/^depth .*/depth ${depth:-24}/" proof.sby
fi
# A run cut off by the time limit leaves no status, which fails below
timeout "${PROOF_SECONDS:-1800}" sby -f proof.sby > sby.log 2>&1
status=$(awk '{print $1}' proof/status 2>/dev/null)
seconds=$(( $(date +%s) - started ))
grep -E "summary|DONE" sby.log | tail -8

case "$expect:$status" in
  proved:PASS)
    echo "$name: PROVED in $seconds s"
    exit 0
    ;;
  not_proved:FAIL | not_proved:UNKNOWN)
    echo "$name: not proved ($status), as expected, in $seconds s"
    exit 0
    ;;
  difference:FAIL)
    echo "$name: difference at the ports, as expected, in $seconds s"
    exit 0
    ;;
  bounded:PASS)
    echo "$name: no difference at the ports within the bound (not a proof), $seconds s"
    exit 0
    ;;
esac
echo "$name: FAIL (prover status ${status:-none}, expected $expect, $seconds s; see $build/sby.log)"
exit 1
