#!/bin/bash
set -u
cd "$(dirname "$0")/../../.."
work=${CHECK_WORK:-$PWD/build/checks/release_wrap}
rm -rf $work
mkdir -p $work/models $work/bad/rtl

# KIT CELL MODELS
python3 -c "import sys; sys.path.insert(0, 'scripts'); from asap7_models import ICG_MODEL; print(ICG_MODEL.format(name='ICGx1_ASAP7_75t_R'))" \
  > $work/models/icg.v || { echo "FAIL no clock gate model"; exit 1; }

# $1 folder of pwo_release.sv, $2 work folder. Prints a line for each run and returns 1 when a run does not
# end as it must: no assertion without a fault, and the slot checks on each planted fault past the wrap.
check_wrap() {
  local rtl=$1 out=$2 status=0
  mkdir -p $out
  verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --top-module wrap_tb --Mdir $out/obj \
    $work/models/icg.v $rtl/pwo_release.sv rtl/pwo_clock_gate.sv tests/cases/release_wrap/wrap_tb.sv \
    > $out/build.log 2>&1 || { echo "FAIL build, see $out/build.log"; return 1; }
  while read -r fault pointer expected; do
    local log=$out/${fault}_$pointer.log
    $out/obj/Vwrap_tb +fault=$fault +read_pointer=$pointer > $log 2>&1
    if grep -q "^ERROR" $log; then
      echo "FAIL $fault at read pointer $pointer: $(grep -m1 "^ERROR" $log)"
      status=1
    elif [ $expected = none ]; then
      if grep -q "Assertion failed" $log || ! grep -q "^WRAP END" $log; then
        echo "FAIL no fault at read pointer $pointer: $(grep -m1 "Assertion failed" $log)"
        status=1
      else
        echo "PASS no fault at read pointer $pointer: $(grep -m1 "^queue:" $log), no assertion"
      fi
    elif grep -q "Assertion failed in .*$expected" $log; then
      echo "PASS $fault at read pointer $pointer: $(grep -m1 -o "Assertion failed in [^:]*" $log)"
    else
      echo "FAIL $fault at read pointer $pointer: $expected did not fire, see $log"
      status=1
    fi
  done <<'RUNS'
none 6 none
none 4 none
push 6 no_double_release
write 4 write_after_read
push 4 no_double_release
write 6 write_after_read
RUNS
  return $status
}

# DESIGN
check_wrap rtl $work/design
design=$?

# BAD INPUT
# The slot's distance from the read pointer is taken at four bits, so no slot past the wrap counts as queued.
cp rtl/pwo_release.sv $work/bad/rtl/
sed -i "s/queued\[slot\] = 4'(3'(3'(slot) - read_pointer_q)) < count_q;/queued[slot] = 4'(3'(slot) - read_pointer_q) < count_q;/" \
  $work/bad/rtl/pwo_release.sv
if cmp -s rtl/pwo_release.sv $work/bad/rtl/pwo_release.sv; then
  echo "FAIL the bad input was not planted"
  exit 1
fi
echo "bad input, distance at four bits:"
check_wrap $work/bad/rtl $work/bad/run > $work/bad.log
bad=$?
sed 's/^/  /' $work/bad.log

if [ $design -ne 0 ]; then
  echo "FAIL the release queue's slot checks"
  exit 1
fi
if [ $bad -eq 0 ]; then
  echo "FAIL the wrap test passed its bad input"
  exit 1
fi
echo "PASS the slot checks fire on a queued line past the wrap, and the four-bit distance misses it"
