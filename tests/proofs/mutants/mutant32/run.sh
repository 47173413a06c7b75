#!/bin/sh
# Mutant 32 of seed 1 (BIST collar); exits 1 unless the proof passes, or unless a mode of ../prove.sh gives its
# verdict. The proof assumes the BIST controller's rules, which controller.sh proves first.
here=$(dirname "$0")
if [ $# -eq 0 ]; then
  sh "$here/controller.sh" || exit 1
fi
exec "$here/../prove.sh" "$here" "$@"
