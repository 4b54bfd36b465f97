#!/bin/bash
set -u
cd "$(dirname "$0")/../../.."
work=${CHECK_WORK:-$PWD/build/checks/depth_32_bad}
rm -rf $work
mkdir -p $work/copy
cp -r design.json rtl tb $work/copy/

# BAD INPUT
# The held entry is compared with the depth cast to five bits, which is 0 at 32 entries.
sed -i "s/!held\[i\] || (int'(hold_entry\[i\]) < QUEUE_DEPTH \&\&/!held[i] || (hold_entry[i] < 5'(QUEUE_DEPTH) \&\&/" \
  $work/copy/rtl/pwo_commit_tracker.sv
if cmp -s rtl/pwo_commit_tracker.sv $work/copy/rtl/pwo_commit_tracker.sv; then
  echo "FAIL the bad input was not planted"
  exit 1
fi
python3 scripts/bench_assert.py design.json --root $work/copy --out $work/run --threads ${THREADS:-2} \
  --parameter pwo_port.QUEUE_DEPTH=32 --run "+test=same_line +seed=14" > $work/log 2>&1
status=$?
if [ $status -ne 0 ] && grep -q "Assertion failed.*hold_on_older_open_line" $work/log; then
  echo "PASS the same-line run at 32 entries fails on its bad input: $(grep -m1 -o 'Assertion failed in [^:]*' $work/log)"
else
  echo "FAIL hold_on_older_open_line did not fire at 32 entries (exit $status, see $work/log)"
  exit 1
fi
