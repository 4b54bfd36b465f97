#!/bin/bash
set -u
cd "$(dirname "$0")/../../.."
work=${CHECK_WORK:-$PWD/build/checks/reset_path}
rm -rf $work
mkdir -p $work

netlists="build/pwo_port/synth.v build/honiara_pwo/synth.v"
for netlist in $netlists; do
  if [ ! -e $netlist ]; then
    echo "FAIL reset_path: no $netlist"
    exit 1
  fi
done
libs=$(make -s -f flow/scripts/stage.mk --eval 'print: ; @echo $(LIB_FILES)' print LEVEL=honiara_pwo CORNER=WC)

paths() {
  LIB_FILES="$libs" NETLISTS="$netlists" SDC_FILE=$1 \
    sta -no_splash -threads 2 -exit tests/cases/reset_path/reset_paths.tcl > $2 2>&1
}

# FUNCTIONAL SDC
paths constraints/honiara_pwo_func.sdc $work/func.log
status=$?
grep -E '^(PASS|FAIL)|^Error' $work/func.log
if [ $status -ne 0 ] || [ $(grep -c '^PASS reset_path:' $work/func.log) -ne 6 ]; then
  echo "FAIL reset_path: a raw reset lacks its bound in the functional SDC (exit $status, see $work/func.log)"
  exit 1
fi

# BAD INPUT
# The same SDC without the preset and clear arcs, so each bound ends at the
# synchronisers.
grep -v 'sta_preset_clear_arcs_enabled' constraints/honiara_pwo_func.sdc > $work/no_arcs.sdc
if cmp -s constraints/honiara_pwo_func.sdc $work/no_arcs.sdc; then
  echo "FAIL reset_path: the bad input was not planted"
  exit 1
fi
paths $work/no_arcs.sdc $work/no_arcs.log
status=$?
expected="^FAIL reset_path:fclk_rst_n no path to "
if [ $status -ne 0 ] && grep -Eq "$expected" $work/no_arcs.log; then
  echo "PASS reset_path fails on its bad input: $(grep -Em1 "$expected" $work/no_arcs.log)"
  echo "  $(grep -c '^FAIL reset_path:' $work/no_arcs.log) of 6 raw resets without a path"
else
  echo "FAIL reset_path did not fail on its bad input (exit $status, see $work/no_arcs.log)"
  exit 1
fi
