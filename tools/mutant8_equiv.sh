#!/bin/bash
# eqcheck on mutant 8's evaluation filter, synthesized by gatesyn, against gatesyn ref of the RTL filter
# Usage: tools/mutant8_equiv.sh [--unmutated] [--kept] [--joined] [--held-reset] [--coupled] [--replay]
# (BUILD_DIR moves the work folder, THREADS sets the threads, 2 by default, BUDGET the wall budget in s)

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
inputs="$root/tests/proofs/mutants/mutant8/checker"
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
threads=${THREADS:-2}
budget=${BUDGET:-600}

design=mutant
policy=free
reference=rtl
top=rlm_eval_filter
unset_registers=""
replay=0
name=mutant8-equiv
for option in "$@"; do
  case "$option" in
    --unmutated) design=rtl ;;
    --kept) policy=keep ;;
    --joined) reference=joined ;;
    --held-reset) top=rlm_eval_filter_held_reset ;;
    --coupled) unset_registers=coupled ;;
    --replay) replay=1 ;;
    *)
      echo "usage: $0 [--unmutated] [--kept] [--joined] [--held-reset] [--coupled] [--replay]"
      exit 1
      ;;
  esac
  [ "$option" = --replay ] || name="$name-${option#--}"
done
build=${BUILD_DIR:-$root/build/proofs/mutants}/$name

rm -rf "$build"
mkdir -p "$build/in"
build=$(realpath "$build")
cd "$build" || exit 1

# Sources
python3 "$root/tests/proofs/mutants/mutate.py" "$root/tests/proofs/mutants/mutant8/mutation" --root "$root" \
  --suffix "" -o mutant.sv > mutate.log || exit 1
if [ "$reference" = joined ]; then
  python3 "$root/tests/proofs/mutants/mutate.py" "$inputs/joined_bits" --root "$root" --suffix "" \
    -o reference.sv >> mutate.log || exit 1
else
  cp "$root/rtl/rlm_eval_filter.sv" reference.sv
fi
if [ "$design" = mutant ]; then
  netlist_sources="$root/rtl/rlm_pkg.sv mutant.sv"
else
  netlist_sources="$root/rtl/rlm_pkg.sv $root/rtl/rlm_eval_filter.sv"
fi
reference_sources="$root/rtl/rlm_pkg.sv reference.sv"
if [ "$top" != rlm_eval_filter ]; then
  netlist_sources="$netlist_sources $inputs/held_reset.sv"
  reference_sources="$reference_sources $inputs/held_reset.sv"
fi

# Libraries
# The filter instantiates no kit cell, so LVT at SS serves alone, as in the block's synthesis.
libraries=()
for group in SEQ INVBUF SIMPLE AO OA; do
  libraries+=("$(realpath "$(ls "$platform"/lib/NLDM/asap7sc7p5t_${group}_LVT_SS_nldm_2*.lib* | head -1)")")
done
library_flags=$(printf -- '--lib %s ' "${libraries[@]}")
library_list=$(printf "'%s', " "${libraries[@]}")

# Reference and netlist
# gatesyn's default register policy joins the two complementary bits of each queue word, which gives
# the recorded difference. --kept keeps them.
gatesyn ref --top $top $library_flags --findings in/findings.txt -o in/ref.v $reference_sources \
  > ref.log 2>&1 || { tail -20 ref.log; exit 1; }
gatesyn --top $top $library_flags --period 678 --threads "$threads" --same-polarity --registers $policy \
  --dont-use '*x1p*_ASAP7*' --dont-use '*xp*_ASAP7*' --dont-use 'DFFHQx4_*' --dont-use 'DFFLQx4_*' \
  --dont-use 'SDF*' --dont-use 'ICG*' -o in/netlist.v $netlist_sources \
  > synth.log 2>&1 || { tail -20 synth.log; exit 1; }

# Job
cat > job.yaml <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${library_list%, }]
mode: reset
reset: {rst_n: 0}
reset_cycles: 8
golden_x: free
coarse_cells: true
clock: ['clk']
threads: $threads
budget_wall_s: $budget
budget_rss_gb: 8
report_json: 'report.json'
log_file: 'eqcheck.log'
trace_vcd: 'trace.vcd'
JOB
if [ -n "$unset_registers" ]; then
  echo "unset_registers: $unset_registers" >> job.yaml
fi

eqcheck --config job.yaml > eqcheck.out 2>&1
status=$?
grep -E "diagnosis: registers without partner|Found difference" eqcheck.out | sed 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] /equiv: /'
python3 "$root/tools/equiv_job.py" summary --folder "$build"

# The RTL filter and the mutated copy, from the trace's power-up state with the trace's inputs
if [ "$replay" = 1 ] && [ -f trace.vcd ]; then
  python3 "$root/tests/proofs/mutants/mutate.py" "$root/tests/proofs/mutants/mutant8/mutation" --root "$root" \
    -o replay_mutant.sv >> mutate.log || exit 1
  python3 "$inputs/trace.py" trace.vcd --replay replay.sv || exit 1
  poppy sim "$root/rtl/rlm_pkg.sv" "$root/rtl/rlm_eval_filter.sv" replay_mutant.sv replay.sv --top replay \
    > replay.log 2>&1 || { tail -20 replay.log; exit 1; }
  grep -v -i warning replay.log
fi
echo "$name: eqcheck exit $status, in $build"
exit $status
