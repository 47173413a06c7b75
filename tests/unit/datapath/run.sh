#!/bin/sh
# Builds and runs the datapath unit test; exits 1 unless every run prints TEST PASS.
# Usage: tests/unit/datapath/run.sh [run ...]   (from the repository root)
# A run is LANES:plusargs, for example 3:+test=steady. LANES followed by r
# builds with the real covariance unit instead of the stand-in (add +real_cov).
# RAND_RESET sets the simulator's initial state: 2 random (default), 0 zeros.

set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/datapath/unit}
rtl=${RTL_DIR:-$root/rtl}
here=$root/tests/unit/datapath
runs=${*:-"3:+test=steady 3:+test=mixed 3:+test=mixed+rate=half 3:+test=reset 3:+test=enable
  3:+test=short 3:+test=tlast 3:+test=carrier3 3:+test=stalls+seed=1 3:+test=random+seed=1
  3:+test=random+seed=2 3:+test=random+seed=3 4:+test=steady 4:+test=random+seed=4
  3:+test=stalls+seed=2+cov_latency=130 2:+test=mixed 1:+test=carrier3"}
status=0

for run in $runs; do
  lanes=${run%%:*}
  cov_unit="$here/cov_unit_stub.sv"
  case $lanes in
    *r)
      lanes=${lanes%r}
      cov_unit="$rtl/rlm_cov_rsqrt_table.sv $rtl/rlm_cov_unit.sv"
      ;;
  esac
  plusargs=$(echo "${run#*:}" | sed 's/+/ +/g')
  name=$(echo "lanes${run%%:*}${run#*:}" | tr '+=' '_-')
  model=$build/lanes${run%%:*}
  if [ ! -x "$model/datapath_tb" ]; then
    mkdir -p "$model"
    if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        --x-assign unique --x-initial unique \
        --top-module datapath_tb -GLANES="$lanes" -Mdir "$model" -o datapath_tb \
        "$rtl/rlm_pkg.sv" "$rtl/rlm_reset_sync.sv" "$rtl/rlm_clock_gate.sv" \
        "$rtl/rlm_mbist_collar.sv" "$rtl/rlm_sram_256x64.sv" "$rtl/rlm_sram_256x128.sv" \
        "$rtl/rlm_est_buffer.sv" "$rtl/rlm_cov_buffer.sv" "$rtl/rlm_dispatch.sv" \
        "$here/cell_models.sv" $cov_unit "$here/stub_lane.sv" "$here/datapath_tb.sv" \
        > "$model/build.log" 2>&1; then
      echo "$name: BUILD FAILED (see $model/build.log)"
      status=1
      continue
    fi
  fi
  # shellcheck disable=SC2086
  "$model/datapath_tb" +verilator+rand+reset+${RAND_RESET:-2} $plusargs > "$build/$name.log" 2>&1
  if grep -q "^TEST PASS" "$build/$name.log" && ! grep -q "FAIL\|%Error" "$build/$name.log"; then
    echo "$name: pass $(grep -h '^FIGURE' "$build/$name.log")"
  else
    echo "$name: FAIL"
    grep -E "FAIL|Error" "$build/$name.log" | head -12
    status=1
  fi
done

exit $status
