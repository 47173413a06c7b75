#!/bin/sh
# Four-state reset check (tb/xprop) in Poppy on a netlist with the kit's cell models
# Usage: tools/xprop_netlist.sh NETLIST [simulator arguments, e.g. +no_reset]
set -e
cd "$(dirname "$0")/.."
netlist=$1
shift
build=${XPROP_BUILD:-build/xprop_netlist}
test -f "$netlist" || { echo "FAIL $netlist not found"; exit 1; }
sh checks/cell_models.sh "$build/models"
{ echo "$build/models/cells.v"; ls tb/models/*.sv; echo "$netlist"; echo tb/xprop/rlm_xprop_tb.sv; } > "$build/files.f"
exec poppy sim -f "$build/files.f" --top rlm_xprop_tb --seed "${SEED:-1}" -nospecify "$@"
