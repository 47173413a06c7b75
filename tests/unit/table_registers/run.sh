#!/usr/bin/env bash
# The table registers at the ports of rlm (tb_table_registers.sv), on the RTL and on a broken copy.
# The RTL must print TEST PASS with no FAIL line. The copy takes one fault, a write of TBL_WDATA_LO that
# reaches bit 16 of the data word, and must fail the checks named below, so that the test is seen to
# catch it. SIMULATE gives the simulation command (FILES TOP SEED), RTL another folder of the RTL.
set -euo pipefail
here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
cd "$root"
rtl="$(cd "${RTL:-rtl}" && pwd)"
out="${BUILD_DIR:-build/rlm}/table_registers"
simulate="${SIMULATE:-sh tools/sim.sh}"
cells="${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}/verilog/stdcell"
status=0

rm -rf "$out"
mkdir -p "$out"
out="$(cd "$out" && pwd)"

# files.f for one RTL folder: the RTL in design.json's order, the macro models, the kit cells that the
# RTL instantiates and the testbench
file_list() {
  local folder="$1"
  python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' | sed "s#^rtl/#$folder/#"
  ls "$root"/tb/models/*.sv
  for library in SEQ_RVT_TT_220101 INVBUF_RVT_TT_201020 SIMPLE_RVT_TT_201020; do
    echo "$cells/asap7sc7p5t_$library.v"
  done
  echo "$here/tb_table_registers.sv"
}

# run NAME FOLDER: simulates the bench on one RTL folder into $out/NAME.log
run() {
  local name="$1" folder="$2"
  file_list "$folder" > "$out/$name.f"
  local file
  for file in $(cat "$out/$name.f"); do
    [ -f "$file" ] || { echo "FAIL $name: $file is missing"; return 1; }
  done
  timeout 600 $simulate "$out/$name.f" tb_table_registers 1 > "$out/$name.log" 2>&1 \
    || { echo "FAIL $name: the simulation ended with an error (see $out/$name.log)"; tail -5 "$out/$name.log"; return 1; }
}

# The RTL
if run rtl "$rtl"; then
  if [ "$(grep -c '^TEST PASS$' "$out/rtl.log")" -eq 1 ] && ! grep -q '^FAIL' "$out/rtl.log"; then
    echo "rtl: pass"
    grep '^check ' "$out/rtl.log" | sed 's/^/  /'
  else
    echo "FAIL rtl: the RTL does not pass (see $out/rtl.log)"
    grep -E '^FAIL|^TEST' "$out/rtl.log" | head -10
    status=1
  fi
else
  status=1
fi

# The broken copy: one line of the register file changed, and the copy must differ from the RTL in that
# line alone
copy="$out/broken/rtl"
mkdir -p "$copy"
cp "$rtl"/*.sv "$copy/"
python3 - "$copy/rlm_regfile.sv" <<'EOF'
import sys
path = sys.argv[1]
text = open(path).read()
old = "ADDR_TBL_WDATA_LO: tbl_wdata_reg[15:0] <= reg_wdata;"
new = "ADDR_TBL_WDATA_LO: tbl_wdata_reg[16:0] <= reg_wdata;"
if text.count(old) != 1:
    sys.exit("FAIL broken: the line to break was found %d times in %s, where it must be once" % (text.count(old), path))
open(path, "w").write(text.replace(old, new))
EOF
changed=$(diff "$rtl/rlm_regfile.sv" "$copy/rlm_regfile.sv" | grep -c '^>' || true)
if [ "$changed" -ne 1 ]; then
  echo "FAIL broken: the copy differs from the RTL in $changed lines, where it must in one"
  status=1
elif run broken "$copy"; then
  if grep -q '^TEST PASS' "$out/broken.log"; then
    echo "FAIL broken: the bench passed with TBL_WDATA_LO reaching bit 16 (see $out/broken.log)"
    status=1
  else
    for check in halves table; do
      if grep -q "^FAIL $check:" "$out/broken.log"; then
        echo "broken: fails as it must, $(grep -c "^FAIL $check:" "$out/broken.log") misses of $check, first: $(grep -m1 "^FAIL $check:" "$out/broken.log")"
      else
        echo "FAIL broken: no miss of $check with TBL_WDATA_LO reaching bit 16 (see $out/broken.log)"
        status=1
      fi
    done
  fi
else
  status=1
fi

if [ "$status" -ne 0 ]; then
  echo "table registers: FAIL"
  exit 1
fi
echo "table registers: PASS"
