#!/bin/sh
# The workload power check on small good and broken sign-off runs, and the macros' enable count
# against its committed table and a changed one

set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
cases=tests/cases/power_workload
cd "$root"
build=${BUILD_DIR:-$root/build}/power_workload_cases
rm -rf "$build"
mkdir -p "$build"
status=0

expect_pass() {
  name=$1
  shift
  if "$@" > "$build/$name.log" 2>&1; then
    echo "$name: passes"
  else
    echo "FAIL $name: a good input failed (see $build/$name.log)"
    status=1
  fi
}

expect_fail() {
  name=$1
  message=$2
  shift 2
  "$@" > "$build/$name.log" 2>&1
  code=$?
  if [ $code -eq 0 ]; then
    echo "FAIL $name: a broken input passed (see $build/$name.log)"
    status=1
  elif ! grep -qF -- "$message" "$build/$name.log"; then
    echo "FAIL $name: exit $code without '$message' (see $build/$name.log)"
    status=1
  else
    echo "$name: fails with: $(grep -F -m1 -- "$message" "$build/$name.log")"
  fi
}

# check REPORT INSTANCES CONFIG [EXPECTED]
check() {
  python3 checks/power_workload.py "$cases/$1" --instances "$cases/$2" --config "$cases/$3" \
    --expected "$cases/${4:-expected.tsv}"
}

# Workload power check
expect_pass good check report.json instances.tsv rlm.toml
expect_pass included check report.json instances.tsv rlm_included.toml
expect_fail no_report "No such file" check missing.json instances.tsv rlm.toml
expect_fail no_instances "No such file" check report.json missing.tsv rlm.toml
expect_fail no_config "No such file" check report.json instances.tsv missing.toml
expect_fail no_expected "No such file" check report.json instances.tsv rlm.toml missing.tsv
expect_fail unparsed "total_w 'n/a' is not a number" check report.json instances_unparsed.tsv rlm.toml
expect_fail broken_config "rlm_broken.toml: Invalid value" check report.json instances.tsv rlm_broken.toml
expect_fail no_power_check "has no power check" check report_no_power.json instances.tsv rlm.toml
expect_fail power_not_run "the power check did not run and pass (status not_run)" \
  check report_not_run.json instances.tsv rlm.toml
expect_fail unapplied "not its instances plus the configured macro_mw: power_mw 61.62 mW, instances 61.62 mW" \
  check report_unapplied.json instances.tsv rlm.toml
expect_fail rows_with_macro_mw "not its instances plus the configured macro_mw: power_mw 68.44 mW, instances 68.44 mW" \
  check report.json instances_with_macro_mw.tsv rlm.toml
expect_fail unknown_macro "power.macro_mw.fakeram_512x64 names no instance of the run" \
  check report.json instances.tsv rlm_unknown.toml
expect_fail over "workload power 85.62 mW is over 85.0 mW" check report_over.json instances_over.tsv rlm.toml
expect_fail group_off "fakeram_256x128 draws 0.240 mW, +26.3% off its expected 0.190 mW" \
  check report.json instances_group_off.tsv rlm.toml
expect_fail sum_off "not its instances plus the configured macro_mw: power_mw 70.00 mW, instances 61.62 mW" \
  check report_sum_off.json instances.tsv rlm.toml
expect_fail extra_macro "fakeram_256x64: 3 instances in the run, 2 expected" \
  check report.json instances_extra_macro.tsv rlm.toml

# Enable count of the macros in the workload
counts() {
  BUILD_DIR="$build/counts" sh tests/power/run.sh "$@"
}
expect_pass counts counts
expect_fail counts_changed "the counts differ from $cases/enable_counts_changed.tsv" \
  counts --table "$cases/enable_counts_changed.tsv"

[ $status -eq 0 ] && echo "TEST PASS" || echo "TEST FAIL"
exit $status
