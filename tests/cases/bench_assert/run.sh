#!/bin/bash
set -u
cd "$(dirname "$0")/../../.."
work=${CHECK_WORK:-$PWD/build/checks/bench_assert_bad}
rm -rf $work
mkdir -p $work/copy
cp -r design.json rtl tb $work/copy/

# BAD INPUT
# The release queue pops without waiting for skid room, which skid_bounded catches under backpressure.
sed -i "s/assign pop = count_q != '0 \&\& .*;/assign pop = count_q != '0;/" $work/copy/rtl/pwo_release.sv
if cmp -s rtl/pwo_release.sv $work/copy/rtl/pwo_release.sv; then
  echo "FAIL the bad input was not planted"
  exit 1
fi
python3 scripts/bench_assert.py design.json --root $work/copy --out $work/run --threads 4 --only backpressure \
  > $work/log 2>&1
status=$?
if [ $status -ne 0 ] && grep -q "Assertion failed" $work/log; then
  echo "PASS bench_assert fails on its bad input: $(grep -m1 'Assertion failed' $work/log)"
else
  echo "FAIL bench_assert did not fail as expected (exit $status, see $work/log)"
  exit 1
fi
