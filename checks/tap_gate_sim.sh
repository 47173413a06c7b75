#!/bin/sh
# TAP sequence and a ring read of STATUS on a netlist, once with clean macros and once with a stuck read
# bit in one, and on a copy with version bit 1 moved to its other tie cell. IDCODE [31:28] and STATUS
# [15:12] must read VERSION, and the moved copy VERSION with bit 1 inverted. A part before version 2 reads
# STATUS [15:12] as 0.
# Usage: checks/tap_gate_sim.sh NETLIST BUILD VERSION   (from the repository root; VERILATE names the compiler,
# CLK_PERIOD the clk period in ps at which BIST runs)

set -eu
root=$(cd "$(dirname "$0")/.." && pwd)
netlist=$1
build=$2
version=${3:-}
case "$version" in
  [0-9]|1[0-5]) ;;
  *) echo "FAIL the release version '$version' is not 0 to 15"; exit 1 ;;
esac
period=${CLK_PERIOD:-}
case "$period" in
  ''|*[!0-9.]*) echo "FAIL the clk period '$period' (CLK_PERIOD, ps) is not a number"; exit 1 ;;
esac
verilate=${VERILATE:-verilator}
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
test -f "$netlist" || { echo "FAIL $netlist not found"; exit 1; }
mkdir -p "$build/lib"

# Cell models from the SS Liberty of the three flavours, whose flops update by nonblocking assignment.
# Verilator updates the kit's UDP flops at once, so a collar flop that feeds its own clock gate's enable
# changed before the other flops of that edge sampled it, and BIST never reported done. The clock gate
# and tap cells come from tests/scan/cells.sv, because the Liberty gives them no function.
read_commands=""
for vt in LVT SLVT RVT; do
  for group in SEQ INVBUF SIMPLE AO OA; do
    library=$(ls "$platform"/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib* | sort | head -1)
    zcat -f "$library" > "$build/lib/${group}_${vt}.lib"
    read_commands="$read_commands read_liberty -ignore_miss_func $build/lib/${group}_${vt}.lib;"
  done
done
yosys -q -p "$read_commands write_verilog -noattr $build/cells.v" > "$build/models.log" 2>&1 \
  || { tail -20 "$build/models.log"; echo "FAIL no cell models"; exit 1; }

python3 "$root/checks/version_tie_move.py" "$netlist" --bit 1 --out "$build/version_moved.v" \
  || { echo "FAIL the version ties of $netlist"; exit 1; }
for suffix in "" _version; do
  source=$netlist
  [ -n "$suffix" ] && source=$build/version_moved.v
  $verilate --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
    --x-initial unique --x-assign unique --top-module tap_gate_tb -Mdir "$build/obj$suffix" -o tap_gate_tb \
    -I"$root/tests/unit/control" "$build/cells.v" "$root/tests/scan/cells.sv" "$root"/tb/models/fakeram*.sv \
    "$source" "$root/tests/gate/tap_gate_tb.sv" > "$build/build$suffix.log" 2>&1 \
    || { tail -20 "$build/build$suffix.log"; echo "FAIL the bench did not build"; exit 1; }
done

# Expected reads, as built from the release's version
case $version in
  [0-9]|1[0-5]) ;;
  *) echo "FAIL version $version is not 0 to 15"; exit 1 ;;
esac
moved=$((version ^ 2))
expect=$(printf '+idcode=%xc5a1001 +status_version=%d' "$version" "$([ "$version" -ge 2 ] && echo "$version" || echo 0)")
expect_moved=$(printf '+idcode=%xc5a1001 +status_version=%d' "$moved" "$([ "$version" -ge 2 ] && echo "$moved" || echo 0)")

# Clean run, a read bit of estimate bank 1, column 1 (BIST index 4) stuck at 1, and the moved version
status=0
for run in "clean||$expect" "stuck||+stuck=u_bank1_col1:5 +expect_fail=4 $expect" "version|_version|$expect_moved"; do
  name=${run%%|*}
  rest=${run#*|}
  suffix=${rest%%|*}
  plusargs=${rest#*|}
  "$build/obj$suffix/tap_gate_tb" +verilator+rand+reset+2 +verilator+seed+1 +clk_period_ps="$period" $plusargs \
    > "$build/$name.log" 2>&1 || true
  grep -E "^(FAIL|IDCODE|STATUS|BIST|SCAN_CONFIG)" "$build/$name.log" | sed "s/^/$name: /"
  if grep -q "^TEST PASS" "$build/$name.log" && ! grep -q "^FAIL" "$build/$name.log"; then
    echo "$name: pass"
  else
    echo "$name: FAIL (see $build/$name.log)"
    status=1
  fi
done
exit $status
