#!/bin/sh
# Mutant 97 of seed 1 (covariance unit); exits 1 unless the proof passes, or unless a mode of ../prove.sh gives its verdict
exec "$(dirname "$0")/../prove.sh" "$(dirname "$0")" "$@"
