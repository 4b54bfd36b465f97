#!/bin/bash
set -u
cd "$(dirname "$0")/../.."
root=$PWD
build=${CHECK_BUILD:-$root/build}
cases=$root/tests/cases
work=${CHECK_WORK:-$root/build/checks/bad_inputs}
rm -rf $work
mkdir -p $work
failures=0

latest() {
  for name in $2; do
    if [ -e $build/$1/$name ]; then echo $build/$1/$name; return; fi
  done
}

# A test passes when the check exits non-zero and prints the expected line.
expect_failure() {
  local name=$1 pattern=$2 log=$3 status=$4
  if [ $status -ne 0 ] && grep -Eq "$pattern" $log; then
    echo "PASS $name fails on its bad input: $(grep -Em1 "$pattern" $log)"
  else
    echo "FAIL $name did not fail as expected (exit $status, see $log)"
    failures=$((failures + 1))
  fi
}

flow() {
  make -s -f flow/scripts/stage.mk THREADS=2 BUILD=$work/build STAGE=check "$@" > /dev/null 2>&1
}

plant() {
  GOOD_DATABASE=$1 BAD_DATABASE=$2 openroad -no_init -no_splash -exit $3 > $2.log 2>&1
}

# SCAN SHIFT
netlist=$(latest pwo_port "final.v placed.v")
python3 $cases/scan_shift/break_chain.py $netlist $work/broken_chain.v
python3 scripts/scan_shift.py --module pwo_port --netlist $work/broken_chain.v \
  --chains $build/pwo_port/reports/scan_chains.rpt --work $work/scan_shift > $work/scan_shift.log 2>&1
expect_failure scan_shift "^FAIL chain 3:" $work/scan_shift.log $?

# FOUR-STATE RESET
# The check samples from the end of the power-up sequence on, so the plant is
# a divider that toggles from an unknown value and never leaves it.
mkdir -p $work/rtl_copy
cp -r design.json rtl $work/rtl_copy/
sed -i -f $cases/reset_x/plant.sed $work/rtl_copy/rtl/pwo_clocks.sv
if cmp -s rtl/pwo_clocks.sv $work/rtl_copy/rtl/pwo_clocks.sv; then
  echo "FAIL reset_x: the plant did not apply"
  failures=$((failures + 1))
fi
python3 scripts/reset_x.py --root $work/rtl_copy --work $work/reset_x > $work/reset_x.log 2>&1
expect_failure reset_x "^FAIL axil_phase" $work/reset_x.log $?

# UTILIZATION
mkdir -p $work/build/pwo_port
plant $build/pwo_port/floorplan.odb $work/utilization.odb $cases/utilization/make_bad.tcl
flow LEVEL=pwo_port SCRIPT=$root/scripts/check_utilization.tcl LOG=check_utilization \
  DATABASE=$work/utilization.odb FLOORPLAN_DATABASE=$work/utilization.odb
expect_failure utilization "^FAIL utilization:start" $work/build/pwo_port/logs/check_utilization.log $?

# CHANNELS
mkdir -p $work/build/honiara_pwo
plant $(latest honiara_pwo "placed.odb global_place.odb") $work/channels.odb $cases/channels/make_bad.tcl
flow LEVEL=honiara_pwo SCRIPT=$root/scripts/check_channels.tcl LOG=check_channels DATABASE=$work/channels.odb
expect_failure channels "^FAIL channel:u_port0:south" $work/build/honiara_pwo/logs/check_channels.log $?

# SLVT SHARE
plant $(latest pwo_port "placed.odb global_place.odb") $work/slvt.odb $cases/slvt/make_bad.tcl
flow LEVEL=pwo_port SCRIPT=$root/scripts/check_slvt.tcl LOG=check_slvt DATABASE=$work/slvt.odb
expect_failure slvt "^FAIL slvt:share" $work/build/pwo_port/logs/check_slvt.log $?

# CLOCKS
# A placed database has no tree, and the check must not measure ideal clocks.
flow LEVEL=pwo_port SCRIPT=$root/scripts/check_clocks.tcl LOG=check_clocks \
  DATABASE=$(latest pwo_port "placed.odb global_place.odb")
expect_failure clocks "^FAIL clocks:tree" $work/build/pwo_port/logs/check_clocks.log $?

# One port register of the routed partition behind eight more buffers.
database=$(latest pwo_port "final.odb route.odb cts.odb")
spef=
[ "$(basename $database)" = final.odb ] && spef=$build/pwo_port/final.spef
plant $database $work/clocks.odb $cases/clocks/make_bad.tcl
flow LEVEL=pwo_port SCRIPT=$root/scripts/check_clocks.tcl LOG=check_clocks_skew DATABASE=$work/clocks.odb SPEF=$spef
expect_failure clocks_skew "^FAIL skew:pwo_port:pclk " $work/build/pwo_port/logs/check_clocks_skew.log $?

# HOLD-FIX AREA
python3 scripts/hold_fix_report.py --build $cases/hold_fix --levels pwo_port --out $work/hold_fix.rpt \
  > $work/hold_fix.log 2>&1
expect_failure hold_fix "^FAIL hold_fix:pwo_port:func:WC" $work/hold_fix.log $?

CHECK_WORK=$work/hold_fix_cells tests/cases/hold_fix/run.sh || failures=$((failures + 1))

# STATIC DROP
python3 scripts/check_ir.py --level pwo_port --report $cases/ir/report.json > $work/ir.log 2>&1
expect_failure ir "^FAIL ir:pwo_port:ir_drop_pct" $work/ir.log $?

# FLAT TIMING
# A 300 ps pclk, and a slow wire into the fclk pins of u_port0 and u_port1.
sed -f $cases/flat_timing/plant.sed constraints/honiara_pwo_func.sdc > $work/tight_func.sdc
python3 $cases/flat_timing/slow_feed.py $(latest honiara_pwo final.spef) $work/slow_feed.spef > $work/slow_feed.log 2>&1
libs=$(make -s -f flow/scripts/stage.mk --eval 'print: ; @echo $(LIB_FILES)' print LEVEL=honiara_pwo CORNER=WC)
LIB_FILES="$libs" TOP_NETLIST=$(latest honiara_pwo final.v) PORT_NETLIST=$(latest pwo_port final.v) \
  TOP_SPEF=$work/slow_feed.spef PORT_SPEF=$(latest pwo_port final.spef) MODE=func CORNER=WC \
  SDC_FILE=$work/tight_func.sdc PORT_SDC=constraints/pwo_port_func.sdc THREADS=2 \
  sta -no_splash -exit scripts/flat_sta.tcl > $work/flat_timing.log 2>&1
status=$?
expect_failure flat_timing_setup "^FAIL flat:func:WC:setup:pclk0 " $work/flat_timing.log $status
expect_failure flat_timing_insertion "^FAIL flat:insertion:fclk .* at u_port[01]/" $work/flat_timing.log $status

# SCAN INPUTS IN FUNC
# The partition's functional SDC without its case analysis on scan_en.
grep -v 'set_case_analysis 0 \[get_ports scan_en\]' constraints/pwo_port_func.sdc > $work/free_scan_en.sdc
LIB_FILES="$libs" NETLISTS=$(latest pwo_port "final.v placed.v") DESIGN=pwo_port SDC_FILE=$work/free_scan_en.sdc \
  sta -no_splash -exit scripts/check_scan_func.tcl > $work/scan_func.log 2>&1
expect_failure scan_func "^FAIL scan_func:scan_in\[[0-9]+\] reaches .*, whose SE is X" $work/scan_func.log $?

echo "bad inputs: $failures checks did not fail as expected"
[ $failures -eq 0 ]
