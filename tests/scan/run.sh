#!/bin/sh
# Scan shift simulation of the stitched netlist; exits 1 unless every chain shifts clean.
# Usage: tests/scan/run.sh NETLIST CHAINS BUILD   (from the repository root)

set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=$1
chains=$2
build=$3
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
verilate=${VERILATE:-verilator}
mkdir -p "$build/lib"

# Cell models from the SS Liberty of the three flavours
read_commands=""
for vt in LVT SLVT RVT; do
  for group in SEQ INVBUF SIMPLE AO OA; do
    library=$(ls "$platform"/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib* | sort | head -1)
    zcat -f "$library" > "$build/lib/${group}_${vt}.lib"
    read_commands="$read_commands read_liberty -ignore_miss_func $build/lib/${group}_${vt}.lib;"
  done
done
yosys -q -p "$read_commands write_verilog -noattr $build/cells.v" > "$build/models.log" 2>&1

# Lengths, then scan_out parities, one hex word a chain
awk '!/^#/ { length_of[$1] = $2 + 1; parity[$1] = $6 }
     END { for (c = 0; c < 16; c++) printf "%x\n", length_of[c];
           for (c = 0; c < 16; c++) printf "%x\n", parity[c] }' "$chains" > "$build/chains.hex"

# Build and run
$verilate --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  --top-module scan_tb -Mdir "$build/obj" -o scan_tb \
  -I"$root/tests/unit/control" "$build/cells.v" "$root/tests/scan/cells.sv" \
  "$root"/tb/models/fakeram*.sv "$netlist" "$root/tests/scan/scan_tb.sv" > "$build/build.log" 2>&1 \
  || { tail -20 "$build/build.log"; exit 1; }
"$build/obj/scan_tb" +chains="$build/chains.hex" > "$build/run.log" 2>&1 || true
grep -E "^chain|FAIL|scan mode" "$build/run.log" | head -40
grep -q "^TEST PASS" "$build/run.log" && ! grep -q "FAIL" "$build/run.log"
