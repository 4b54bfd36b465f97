#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

good=$PWD/build/pwo_port/global_place.odb
bad=$PWD/build/pwo_port/tests/bad_pins.odb
log=build/pwo_port/tests/check_floorplan_bad.log
mkdir -p build/pwo_port/tests

GOOD_DATABASE=$good BAD_DATABASE=$bad openroad -no_init -no_splash -exit \
  tests/check_floorplan/make_bad.tcl > build/pwo_port/tests/make_bad.log 2>&1 || {
  echo "FAIL could not write the bad database"; exit 1; }

make -s -f flow/scripts/stage.mk LEVEL=pwo_port STAGE=check_floorplan LOG=check_floorplan_bad \
  SCRIPT=$PWD/scripts/check_floorplan.tcl DATABASE=$bad CORE_UTILIZATION=70 THREADS=2 \
  > /dev/null 2>&1
status=$?
cp build/pwo_port/logs/check_floorplan_bad.log $log

if [ $status -eq 0 ]; then
  echo "FAIL the check passed a bad floorplan"; exit 1
fi
for expected in "FAIL settings:utilization" "FAIL pins:sides .*line_data\[0\] west, not east"; do
  if ! grep -q "$expected" $log; then
    echo "FAIL the check missed: $expected"; exit 1
  fi
done
echo "PASS the check failed on the planted pin and setting"
