#!/bin/bash
set -u
cd "$(dirname "$0")/.."

build=build/checks/cases
threads=${THREADS:-2}
mkdir -p "$build"
failures=0
runs=0

# case check figure expected [VARIABLE=value ...]
expect() {
  local case=$1 check=$2 figure=$3 expected=$4
  shift 4
  runs=$((runs + 1))
  local odb=$build/$case.odb log=$build/$runs.$case.$check.log

  if ! CASE_DEF=tests/cases/$case.def CASE_ODB=$odb \
      openroad -no_init -no_splash -threads "$threads" -exit tests/cases/load_case.tcl >"$build/$case.load.log" 2>&1; then
    echo "FAIL $case: case did not load (see $build/$case.load.log)"
    failures=$((failures + 1))
    return
  fi

  env CHECK_ODB="$odb" "$@" openroad -no_init -no_splash -threads "$threads" -exit "scripts/$check.tcl" >"$log" 2>&1
  local status=$?
  local count
  count=$(sed -n "s/^$figure \([0-9]*\)$/\1/p" "$log")

  if [ -z "$count" ]; then
    echo "FAIL $case: $check printed no $figure (see $log)"
    failures=$((failures + 1))
  elif [ "$count" != "$expected" ]; then
    echo "FAIL $case: $check counted $count, expected $expected (see $log)"
    failures=$((failures + 1))
  elif [ "$expected" = 0 ] && [ $status -ne 0 ]; then
    echo "FAIL $case: $check exited with $status on a clean case (see $log)"
    failures=$((failures + 1))
  elif [ "$expected" != 0 ] && [ $status -eq 0 ]; then
    echo "FAIL $case: $check passed with $count offenders (see $log)"
    failures=$((failures + 1))
  else
    echo "ok   $case: $check $figure $count, exit $status"
  fi
}

expect padding_bad check_padding padding_violations 5
expect padding_good check_padding padding_violations 0

expect clock_layers_bad check_clock_layers clock_trunk_segments_off_layer 7 CLOCK_PORTS=clk CLOCK_LAYERS="M5 M6" CLOCK_BLOCKS=case_block
expect clock_layers_good check_clock_layers clock_trunk_segments_off_layer 0 CLOCK_PORTS=clk CLOCK_LAYERS="M5 M6" CLOCK_BLOCKS=case_block

expect reserved_tracks_bad check_reserved_tracks reserved_track_offenders 11
expect reserved_tracks_good check_reserved_tracks reserved_track_offenders 0

expect slvt_bad check_slvt slvt_failures 1
expect slvt_good check_slvt slvt_failures 0

expect channels_bad check_channels channel_failures 3
expect channels_good check_channels channel_failures 0

floorplan="CHECK_SETTINGS=tests/cases/floorplan.mk CHECK_SYNC=tests/cases/floorplan.sync"
expect floorplan_bad check_floorplan floorplan_failures 6 $floorplan
expect floorplan_good check_floorplan floorplan_failures 0 $floorplan
expect floorplan_unstitched check_floorplan floorplan_failures 1 $floorplan
expect floorplan_unstitched check_floorplan floorplan_failures 0 $floorplan CHECK_STAGE=pre-stitch

if [ $failures -ne 0 ]; then
  echo "$failures report tests failed"
  exit 1
fi
