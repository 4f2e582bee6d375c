#!/bin/bash
set -u
cd "$(dirname "$0")/.."

threads=${FLAT_THREADS:-4}
report_dir=${FLAT_REPORT_DIR:-build/checks/flat_timing}
fail() {
  echo "flat_timing: $*"
  echo "flat_timing_failures 1"
  exit 1
}

for tool in sta timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
rm -rf "$report_dir"
mkdir -p "$report_dir" || fail "cannot create $report_dir"
log=$report_dir/sta.log

start=$SECONDS
FLAT_REPORT_DIR=$report_dir timeout 1800 sta -threads "$threads" -no_init -no_splash -exit scripts/flat_timing.tcl \
  > "$log" 2>&1
status=$?

# the script's own lines; tool warnings stay in the log
grep -v -E '^(Warning|Info)' "$log"
echo "$(grep -c '^Warning' "$log") tool warnings, run time $((SECONDS - start)) s, log $log"

failures=$(sed -n 's/^flat_timing_failures \([0-9][0-9]*\)$/\1/p' "$log")
[ -n "$failures" ] || fail "sta stopped with status $status before its result (see $log)"
[ "$status" -eq "$((failures > 0))" ] || fail "sta exited with status $status after $failures failures (see $log)"
[ "$failures" -eq 0 ]
