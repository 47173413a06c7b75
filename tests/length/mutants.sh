#!/bin/sh
# The bench on copies of the RTL with the hand-made mutants of tests/length/mutants.py: the run named
# for each mutant must fail, and the unchanged copy must pass both runs. The cases of the release
# version build the bench with its RELEASE_VERSION define changed or left out, and their runs must pass
# or fail as listed. Exits 1 otherwise.
# Usage: tests/length/mutants.sh [NAME ...]   (VERILATE names the compiler, Verilator by default;
# JOBS copies at a time, 2 by default, each building with two threads)

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/length
build=${BUILD_DIR:-$root/build}/length_mutants
verilate=${VERILATE:-verilator}
jobs=${JOBS:-2}
files=$(cd "$root" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
period=$(cd "$root" && python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
mkdir -p "$build"

# The bench's defines from design.json, with RELEASE_VERSION as there (design), left out (missing) or
# set to the number given
bench_defines() {
  python3 -c 'import json, sys
defines = json.load(open(sys.argv[1]))["bench"].get("defines", {})
if sys.argv[2] != "design":
    defines.pop("RELEASE_VERSION", None)
if sys.argv[2] not in ("design", "missing"):
    defines["RELEASE_VERSION"] = sys.argv[2]
print(" ".join(f"-D{name}={value}" for name, value in defines.items()))' "$root/design.json" "$1"
}

# One copy: build the bench on it and run each of its runs (separated by |) from the project's root.
# Writes NAME.result.
try() {
  name=$1
  mutant=$2
  version=$3
  expect=$4
  runs=$5
  copy=$build/$name
  result=$build/$name.result
  python3 "$here/mutants.py" "$root/rtl" "$copy/rtl" "$mutant" > "$build/$name.mutant.log" 2>&1 \
    || { echo "FAIL $name: the mutant does not apply (see $build/$name.mutant.log)" > "$result"; return; }
  sources=""
  for file in $files; do
    sources="$sources $copy/$file"
  done
  defines=$(bench_defines "$version") \
    || { echo "FAIL $name: the bench's defines could not be read from design.json" > "$result"; return; }
  # shellcheck disable=SC2086
  if ! $verilate --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      --x-assign unique --x-initial unique --top-module rlm_tb -Mdir "$copy/obj" -o bench $defines \
      -I"$copy/rtl" -I"$root/tb" "$root/tests/unit/assertions/cell_models.sv" "$root"/tb/models/*.sv $sources \
      "$root/tb/rlm_tb.sv" > "$copy/build.log" 2>&1; then
    echo "FAIL $name: the bench did not build (see $copy/build.log)" > "$result"
    return
  fi
  : > "$result"
  number=0
  echo "$runs" | tr '|' '\n' | while read -r run; do
    number=$((number + 1))
    log=$copy/run$number.log
    # shellcheck disable=SC2086
    (cd "$root" && timeout 300 "$copy/obj/bench" $run +period_ns="$period") > "$log" 2>&1
    first=$(grep -m1 -E "^ERROR|Assertion failed|BENCH FAIL" "$log")
    phases=$(awk '/^phase [0-9]+ at/ { phase = $2 } /^ERROR|Assertion failed/ { print phase + 0 }' "$log" \
      | sort -n | uniq | tr '\n' ' ' | sed 's/ $//')
    if grep -q "^BENCH PASS" "$log" && [ -z "$first" ]; then
      if [ "$expect" = pass ]; then
        echo "$name: $run passes" >> "$result"
      else
        echo "FAIL $name: $run passes, where it must fail (see $log)" >> "$result"
      fi
    elif [ "$expect" = pass ]; then
      echo "FAIL $name: $run fails, where it must pass: $first (see $log)" >> "$result"
    else
      echo "$name: $run fails in phases ${phases:-none}: ${first:-no verdict, see $log}" >> "$result"
    fi
  done
}

list=$build/list.tsv
{
  printf 'none\tnone\tdesign\tpass\t+test=length +seed=5 +verilator+rand+reset+2|+test=status\n'
  if [ $# -gt 0 ]; then
    python3 "$here/mutants.py" --list | grep -E "^($(echo "$*" | tr ' ' '|'))	"
  else
    python3 "$here/mutants.py" --list
  fi
} > "$list"

count=0
while IFS="	" read -r name mutant version expect runs; do
  rm -f "$build/$name.result"
  try "$name" "$mutant" "$version" "$expect" "$runs" &
  count=$((count + 1))
  [ $((count % jobs)) -eq 0 ] && wait
done < "$list"
wait

while IFS="	" read -r name mutant version expect runs; do
  if [ -s "$build/$name.result" ]; then
    cat "$build/$name.result"
  else
    echo "FAIL $name: no result"
  fi
done < "$list" > "$build/results.txt"
cat "$build/results.txt"
if grep -q "^FAIL" "$build/results.txt"; then
  echo "TEST FAIL"
  exit 1
fi
echo "TEST PASS"
