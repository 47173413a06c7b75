#!/bin/sh
# Kit cell models for the three threshold voltages, written to OUT/cells.v
# Usage: checks/cell_models.sh OUT   (PLATFORM_DIR names the platform)

set -eu
out=$1
models=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}/verilog/stdcell
mkdir -p "$out"

# The kit ships RVT models only. LVT and SLVT cells act the same, so each is a copy with the
# suffix renamed. Every file repeats the same primitives, and they are kept once.
primitives="$out/primitives.v"
awk '/^primitive/ { name = $2; sub(/\(.*/, "", name); keep = !(name in seen); seen[name] = 1 }
     keep { print } /^endprimitive/ { keep = 0 }' \
  "$models"/asap7sc7p5t_SEQ_RVT_TT_*.v > "$primitives"
test -s "$primitives"

cells="$out/cells_R.v"
for file in "$models"/asap7sc7p5t_*_RVT_TT_*.v "$models"/empty.v; do
  awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' "$file"
done > "$cells"

{
  cat "$primitives" "$cells"
  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$cells"
  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' "$cells"
} > "$out/cells.v"
rm "$cells"
grep -q "^module SDFHx1_ASAP7_75t_SL" "$out/cells.v"
