#!/bin/sh
# Mutant 8 of seed 1 (evaluation filter); exits 1 unless the proof passes, or unless a mode of ../prove.sh gives its verdict
exec "$(dirname "$0")/../prove.sh" "$(dirname "$0")" "$@"
