#!/bin/sh
# The ECO patch finds a known change in a small case and fails on broken inputs.
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
cases=$root/tests/cases/eco_patch
work=$(mktemp -d /tmp/eco_patch.XXXXXX)
passed=0
failed=0

libraries=""
for vt in LVT RVT SLVT; do
  for group in SEQ INVBUF SIMPLE AO OA; do
    libraries="$libraries $(ls "$platform"/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib* | sort | head -1)"
  done
done

patch() {
  python3 "$root/flow/eco/patch.py" --start "$cases/start.txt" --liberty $libraries "$@"
}

check() {
  if [ "$1" = yes ]; then
    passed=$((passed + 1))
  else
    echo "FAIL $2"
    failed=$((failed + 1))
  fi
}

found() {
  grep -qxF "$1" "$2" 2>/dev/null && echo yes || echo no
}

# Known change: the first register's AND becomes an OR, the second register goes, the third
# reads the first and a fourth comes
patch --netlist "$cases/new.v" --out "$work" > "$work/new.log" 2>&1
check "$([ $? -eq 0 ] && echo yes || echo no)" "the known change: patch did not pass ($(tail -1 "$work/new.log"))"
check "$(found "changed u_unit.first D" "$work/registers.txt")" "the first register not found changed"
check "$(found "changed u_unit.third D" "$work/registers.txt")" "the third register not found changed"
check "$(found "new u_unit.fourth" "$work/registers.txt")" "the fourth register not found new"
check "$(found "removed u_unit.second" "$work/registers.txt")" "the second register not found removed"
check "$([ "$(grep -c '^changed\|^new\|^removed' "$work/registers.txt")" -eq 4 ] && echo yes || echo no)" \
  "other registers reported: $(tr '\n' ' ' < "$work/registers.txt")"
check "$(found 'inst u_unit.fourth$_DFF_P_ SDFHx1_ASAP7_75t_L' "$work/patch.txt")" "the fourth register is not the scan twin"
check "$(found 'connect u_unit.fourth$_DFF_P_ SE scan_en' "$work/patch.txt")" "the fourth register's SE is not on scan_en"
check "$(found 'connect u_unit.third$_DFF_P_ SI u_unit._01_' "$work/patch.txt")" "the chain is not joined past the second register"
for cell in 'u_unit.second$_DFF_P_' u_unit._20_ u_unit._21_ u_unit._22_; do
  check "$(found "$cell" "$work/removed_cells.txt")" "$cell not removed"
done
check "$([ "$(wc -l < "$work/removed_cells.txt")" -eq 4 ] && echo yes || echo no)" \
  "more cells removed: $(tr '\n' ' ' < "$work/removed_cells.txt")"
check "$(grep -q '^eco: cells 4 added, 4 removed' "$work/new.log" && echo yes || echo no)" \
  "not 4 cells added and 4 removed: $(grep '^eco: cells' "$work/new.log")"

# The start against the same logic under other gate names, and against the change
patch --verify --netlist "$cases/same.v" > "$work/same.log" 2>&1
check "$([ $? -eq 0 ] && echo yes || echo no)" "the start does not match its own logic: $(tail -1 "$work/same.log")"
patch --verify --netlist "$cases/new.v" > "$work/verify_new.log" 2>&1
check "$([ $? -ne 0 ] && echo yes || echo no)" "the start matches the changed netlist"

# Broken inputs
patch --netlist "$cases/renamed.v" --out "$work" > "$work/renamed.log" 2>&1
status=$?
check "$([ $status -ne 0 ] && grep -q 'has lost its name' "$work/renamed.log" && echo yes || echo no)" \
  "a register that lost its name passed (exit $status)"
patch --netlist "$cases/unparsed.v" --out "$work" --liberty "$cases/unparsed.lib" > "$work/unparsed.log" 2>&1
status=$?
check "$([ $status -ne 0 ] && grep -q 'unparsed function' "$work/unparsed.log" && echo yes || echo no)" \
  "an unparsed Liberty function passed (exit $status)"
patch --netlist "$cases/output_changed.v" --out "$work" > "$work/output.log" 2>&1
status=$?
check "$([ $status -ne 0 ] && grep -q 'outputs differ: y' "$work/output.log" && echo yes || echo no)" \
  "a changed output passed (exit $status)"

rm -rf "$work"
echo "eco_patch: $passed passed, $failed failed"
[ $failed -eq 0 ]
