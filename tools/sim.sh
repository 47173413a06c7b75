#!/bin/sh
# Simulation of a testbench in Poppy: file list, top, seed, then the simulator's own arguments
set -e
files="$1"
top="$2"
seed="$3"
shift 3
exec poppy sim -f "$files" --top "$top" --seed "$seed" "$@"
