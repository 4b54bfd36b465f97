#!/bin/bash
set -u
cd "$(dirname "$0")/../../.."
work=${CHECK_WORK:-$PWD/build/checks/power_up_bad}
rm -rf $work
mkdir -p $work/copy
cp -r design.json rtl tb $work/copy/

# BAD INPUT
# The checks start at the first edge that sees rst_n low, which the top's unreset reset delay flops can give
# for one edge after power-up, before the pin's reset has reached the logic that the checks judge.
planted=0
for file in pwo_write_queue pwo_commit_tracker pwo_line_asm pwo_release pwo_async_fifo; do
  sed -i -f tests/cases/power_up/plant.sed $work/copy/rtl/$file.sv
  cmp -s rtl/$file.sv $work/copy/rtl/$file.sv || planted=$((planted + 1))
done
if [ $planted -ne 5 ]; then
  echo "FAIL the bad input was planted in $planted of 5 modules"
  exit 1
fi
python3 scripts/bench_assert.py design.json --root $work/copy --out $work/run --threads ${THREADS:-2} \
  --random-starts 64 --run "+test=power_up +seed=15" > $work/log 2>&1
status=$?

# Every reset pin is low until the 16th fclk edge (14.2 ns), so a failure before 10 ns (the log's time is in
# ps) judged a random state.
early="^\[[0-9]{1,4}\] %Error: .*Assertion failed"
if [ $status -ne 0 ] && grep -Eq "$early" $work/run/*.log; then
  echo "PASS the power-up runs fail on their bad input in $(grep -c '^FAIL' $work/log) of 64 starts"
  echo "  $(grep -Eh "$early" $work/run/*.log | head -n 1)"
else
  echo "FAIL the power-up runs gave no early assertion on their bad input (exit $status, see $work/log)"
  exit 1
fi
