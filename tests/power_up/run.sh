#!/bin/sh
# Power-up and reset runs of rlm over many random start states. The Makefile gives SIMULATE, and START,
# the simulator's arguments for a random start with @SEED@ in place of the seed. RTL names another
# folder of the RTL's files, such as a copy of a branch's.
set -u
cd "$(dirname "$0")/../.."

# One run: NAME SEED ARGUMENTS..., from the list below through xargs
if [ "${1:-}" = "--one" ]; then
  name="$2"
  seed="$3"
  shift 3
  log="$OUT/$name/$seed.log"
  start=$(echo "$START" | sed "s/@SEED@/$seed/g")
  timeout 300 $SIMULATE "$OUT/files.f" rlm_power_up_tb "$seed" $start "$@" > "$log" 2>&1
  code=$?
  if [ "$code" -eq 0 ] && [ "$(tail -n 1 "$log")" = "POWER-UP PASS" ]; then
    echo "$name $seed pass"
  else
    echo "$name $seed fail"
  fi
  exit 0
fi

: "${SIMULATE:?SIMULATE must give the simulation command}"
: "${START:?START must give the random start arguments}"
OUT="${OUT:-build/power_up}"
RTL="${RTL:-rtl}"
SEEDS="${SEEDS:-120}"
JOBS="${JOBS:-3}"
export SIMULATE START OUT
cells="${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}/verilog/stdcell"
rm -rf "$OUT"
mkdir -p "$OUT"

# Sources: the RTL, the macro models, the kit cells that the RTL instantiates, the testbench
{
  python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' | sed "s#^rtl/#$RTL/#"
  ls tb/models/*.sv
  for library in SEQ_RVT_TT_220101 INVBUF_RVT_TT_201020 SIMPLE_RVT_TT_201020; do
    echo "$cells/asap7sc7p5t_$library.v"
  done
  echo tests/power_up/rlm_power_up_tb.sv
} > "$OUT/files.f"
for file in $(cat "$OUT/files.f"); do
  [ -f "$file" ] || { echo "power-up: $file is missing"; exit 1; }
done

# Cases
# Each line gives the name, what the case must do (pass on every seed, fail on every seed with the
# named message, or only be counted), its seeds and the testbench's arguments. The two that must fail
# break the power-up rule on purpose, so that the checks are seen to catch it.
controls=5
cat > "$OUT/cases.txt" <<EOF
together-8-8-626 pass $SEEDS +case=together +clk_ps=626 +rst_cycles=8 +ring_cycles=8
together-8-8-678 pass $SEEDS +case=together +clk_ps=678 +rst_cycles=8 +ring_cycles=8
together-15-9-626 pass $SEEDS +case=together +clk_ps=626 +rst_cycles=15 +ring_cycles=9
together-15-9-678 pass $SEEDS +case=together +clk_ps=678 +rst_cycles=15 +ring_cycles=9
ring-first-626 pass $SEEDS +case=ring_first +clk_ps=626
ring-first-678 pass $SEEDS +case=ring_first +clk_ps=678
limit-626 pass $SEEDS +case=limit +clk_ps=626
limit-678 pass $SEEDS +case=limit +clk_ps=678
clk-reset-traffic pass $SEEDS +case=clk_reset +during=traffic
clk-reset-apply pass $SEEDS +case=clk_reset +during=apply
ring-reset-traffic pass $SEEDS +case=ring_reset +during=traffic
ring-reset-apply pass $SEEDS +case=ring_reset +during=apply
late-30-626 count $SEEDS +case=late +late=30 +clk_ps=626
apply-early fail:before_any_apply $controls +case=ring_first +apply_early
write-early fail:before_any_table_access $controls +case=ring_first +write_early
EOF

# Case N takes seeds 1000 N + 1 onwards, so that no two cases start from the same states
base=0
while read -r name verdict count arguments; do
  mkdir -p "$OUT/$name"
  base=$((base + 1000))
  seed=1
  while [ "$seed" -le "$count" ]; do
    echo "$name $((base + seed)) $arguments"
    seed=$((seed + 1))
  done
done < "$OUT/cases.txt" > "$OUT/runs.txt"

started=$(date +%s)
xargs -P "$JOBS" -L 1 sh tests/power_up/run.sh --one < "$OUT/runs.txt" > "$OUT/results.txt"
echo "power-up: $(wc -l < "$OUT/results.txt") runs in $(($(date +%s) - started)) s on $JOBS jobs"

# Verdict
failed=0
while read -r name verdict count arguments; do
  runs=$(grep -c "^$name " "$OUT/results.txt")
  misses=$(grep "^$name .* fail$" "$OUT/results.txt" | cut -d' ' -f2 | sort -n | tr '\n' ' ')
  missed=$(echo $misses | wc -w)
  line="$name: $missed of $runs seeds fail${misses:+ (seeds ${misses% })}"
  starts=$(cat "$OUT/$name"/*.log 2>/dev/null | grep '^start state ' | sort -u | wc -l)
  if [ "$starts" -lt $((runs / 2 + 1)) ]; then
    echo "FAIL $name: $starts different start states in $runs runs, so the start is not drawn from the seed"
    failed=1
  fi
  case "$verdict" in
    pass)
      if [ "$runs" -ne "$count" ] || [ "$missed" -ne 0 ]; then
        echo "FAIL $line"
        failed=1
      else
        echo "pass $line"
      fi
      ;;
    count)
      echo "listed $line"
      ;;
    fail:*)
      message=$(echo "${verdict#fail:}" | tr '_' ' ')
      caught=$(grep -l "$message" "$OUT/$name"/*.log 2>/dev/null | wc -l)
      if [ "$runs" -ne "$count" ] || [ "$missed" -ne "$count" ] || [ "$caught" -ne "$count" ]; then
        echo "FAIL $line, $caught with '$message', where every seed must"
        failed=1
      else
        echo "pass $line, each with '$message', as it must"
      fi
      ;;
  esac
done < "$OUT/cases.txt"

if [ "$failed" -ne 0 ]; then
  echo "power-up: FAIL"
  exit 1
fi
echo "power-up: PASS"
