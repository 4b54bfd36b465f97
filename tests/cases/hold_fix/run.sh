#!/bin/bash
set -u
cd "$(dirname "$0")/../../.."
root=$PWD
work=${CHECK_WORK:-$root/build/checks/hold_fix_cells}
rm -rf $work
mkdir -p $work

flow() {
  make -s -f flow/scripts/stage.mk THREADS=2 BUILD=$work/build LEVEL=pwo_port "$@" > /dev/null 2>&1
}

# BAD INPUT
# A placed case whose hold<N> cells from the repair stay under the limit, and
# whose delay cells at flop pins, named as the ECO names them, take it over.
flow STAGE=plant SCRIPT=$root/tests/cases/hold_fix/make_bad.tcl BAD_DATABASE=$work/hold_fix.odb
grep -E '^\[(INFO|ERROR) FLW-015' $work/build/pwo_port/logs/plant.log

# CHECK
# One session for each mode and corner, as check-hold-fix runs them.
for mode in func shift; do
  for corner in WC BC; do
    flow STAGE=check SCRIPT=$root/scripts/check_hold_fix.tcl LOG=check_hold_fix_${mode}_$corner \
      DATABASE=$work/hold_fix.odb SDC_FILE=$root/tests/cases/hold_fix/registers.sdc MODE=$mode CORNER=$corner
  done
done
python3 scripts/hold_fix_report.py --build $work/build --levels pwo_port --out $work/hold_fix.rpt > $work/log 2>&1
status=$?

expected="^FAIL hold_fix:pwo_port [0-9.]+ um2 of hold cells in all"
if [ $status -ne 0 ] && grep -Eq "$expected" $work/log; then
  echo "PASS hold_fix_cells fails on its bad input: $(grep -Em1 "$expected" $work/log)"
else
  echo "FAIL hold_fix_cells did not fail as expected (exit $status, see $work/log)"
  cat $work/log
  exit 1
fi
