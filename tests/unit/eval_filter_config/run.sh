#!/usr/bin/env bash
# The evaluation filter under configuration loads and at the extremes of its averages, against the model.
set -euo pipefail
here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
cd "$root"
rtl="$(cd "${FILTER_RTL:-rtl}" && pwd)"
out="${BUILD_DIR:-build/rlm}/filter_config"
simulate="${SIMULATE:-sh tools/sim.sh}"

rm -rf "$out"
mkdir -p "$out"
out="$(cd "$out" && pwd)"
python3 "$here/filter_config.py" write "$out" ${FILTER_SEEDS:+--seeds $FILTER_SEEDS}
printf '%s\n' "$rtl/rlm_pkg.sv" "$rtl/rlm_eval_filter.sv" "$here/tb_eval_filter_config.sv" > "$out/files.f"

# A trace whose simulation fails or stalls leaves no whole log, which the check fails
names=$(cat "$out/traces.txt")
for name in $names; do
  timeout 300 $simulate "$out/files.f" tb_eval_filter_config 1 +sets="$out/$name.sets.hex" \
    +trace="$out/$name.trace.hex" +log="$out/$name.log" > "$out/$name.sim.log" 2>&1 \
    || { echo "simulation of $name failed:"; tail -5 "$out/$name.sim.log"; }
done
python3 "$here/filter_config.py" check "$out" $names
