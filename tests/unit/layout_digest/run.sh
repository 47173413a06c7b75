#!/bin/sh
# Unit test of the layout digest (flow/layout_digest.py): a copy of a small build with other GDS
# dates passes, and a changed DEF byte, a changed GDS shape, a cut GDS and a missing file fail;
# the same files in an ECO's stage folder (--folder eco) pass, and a changed DEF byte there fails.
# Usage: tests/unit/layout_digest/run.sh   (from the repository root)

set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${BUILD_DIR:-$root/build}/unit_layout_digest
rm -rf "$work"
mkdir -p "$work"
status=0

# A build folder with a one-structure GDS, dated by its first argument
make_build() {
  folder=$1
  year=$2
  width=$3
  mkdir -p "$folder/route" "$folder/place" "$folder/final"
  printf 'DESIGN rlm ;\nEND DESIGN\n' > "$folder/route/rlm_routed.def"
  printf 'module rlm ();\nendmodule\n' > "$folder/route/rlm_routed.v"
  printf '# chain position instance clock lockup parity\n0 0 a clk no 1\n' > "$folder/place/scan_chains.txt"
  python3 - "$folder/final/rlm.gds" "$year" "$width" <<'PY'
import struct, sys
path, year, width = sys.argv[1], int(sys.argv[2]), int(sys.argv[3])
def record(kind, data=b""):
    return struct.pack(">HH", 4 + len(data), kind) + data
date = struct.pack(">12H", year, 1, 1, 0, 0, 0, year, 1, 1, 0, 0, 0)
gds = record(0x0002, struct.pack(">H", 600)) + record(0x0102, date) + record(0x0206, b"LIB\0")
gds += record(0x0305, struct.pack(">dd", 1e-3, 1e-9))
gds += record(0x0502, date) + record(0x0606, b"rlm\0")
gds += record(0x0800) + record(0x0D02, struct.pack(">H", 1)) + record(0x0E02, struct.pack(">H", 0))
gds += record(0x1003, struct.pack(">10i", 0, 0, width, 0, width, 5, 0, 5, 0, 0)) + record(0x1100)
gds += record(0x0700) + record(0x0400)
open(path, "wb").write(gds)
PY
}

expect() {
  name=$1
  wanted=$2
  shift 2
  if python3 "$root/flow/layout_digest.py" "$@" > "$work/$name.log" 2>&1; then got=0; else got=1; fi
  if [ "$got" = "$wanted" ]; then
    echo "pass $name"
  else
    echo "FAIL $name (exit $got, expected $wanted)"
    cat "$work/$name.log"
    status=1
  fi
}

make_build "$work/good" 2026 10
python3 "$root/flow/layout_digest.py" "$work/good" > "$work/good.digest" || status=1

make_build "$work/redated" 2027 10
expect redated_gds 0 "$work/redated" --check "$work/good.digest"

make_build "$work/def" 2026 10
printf 'DESIGN rlm ;\nEND DESIGN \n' > "$work/def/route/rlm_routed.def"
expect changed_def 1 "$work/def" --check "$work/good.digest"

make_build "$work/shape" 2026 11
expect changed_shape 1 "$work/shape" --check "$work/good.digest"

make_build "$work/cut" 2026 10
head -c 60 "$work/good/final/rlm.gds" > "$work/cut/final/rlm.gds"
expect cut_gds 1 "$work/cut" --check "$work/good.digest"

make_build "$work/missing" 2026 10
rm "$work/missing/place/scan_chains.txt"
expect missing_chains 1 "$work/missing" --check "$work/good.digest"

# An ECO's stage folder holding the same four files
make_eco() {
  mkdir -p "$2/eco"
  cp "$1/route/rlm_routed.def" "$1/route/rlm_routed.v" "$1/place/scan_chains.txt" "$1/final/rlm.gds" "$2/eco/"
}
make_eco "$work/redated" "$work/eco_good"
expect eco_folder 0 "$work/eco_good" --folder eco --check "$work/good.digest"
make_eco "$work/def" "$work/eco_def"
expect eco_changed_def 1 "$work/eco_def" --folder eco --check "$work/good.digest"
expect eco_folder_missing 1 "$work/good" --folder eco --check "$work/good.digest"

expect missing_digest 1 "$work/good" --check "$work/none.digest"

if [ "$status" = 0 ]; then
  echo "TEST PASS"
else
  echo "TEST FAIL"
fi
exit $status
