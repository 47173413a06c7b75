#!/bin/sh
# Mutant 105 of seed 1 (SINR lane); exits 1 unless the proof passes, or unless a mode of ../prove.sh gives its verdict
exec "$(dirname "$0")/../prove.sh" "$(dirname "$0")" "$@"
