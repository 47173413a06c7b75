#!/bin/sh
# Four-state reset check (tb/xprop) in Poppy; extra arguments go to the simulator, e.g. +no_reset
set -e
cd "$(dirname "$0")/.."
mkdir -p build/xprop
cells="$FLOW_HOME/platforms/asap7/verilog/stdcell"
{ echo rtl/rlm_pkg.sv; ls rtl/*.sv | grep -v '^rtl/rlm_pkg.sv$'; ls tb/models/*.sv; echo tb/xprop/rlm_xprop_tb.sv
  echo "-v $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"; echo "-v $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
  echo "-v $cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"; } > build/xprop/files.f
exec poppy sim -f build/xprop/files.f --top rlm_xprop_tb --seed "${SEED:-1}" -nospecify "$@"
