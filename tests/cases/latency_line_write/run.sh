#!/bin/bash
set -u
cd "$(dirname "$0")/../../.."
work=${CHECK_WORK:-$PWD/build/checks/latency_line_write_bad}
rm -rf $work
mkdir -p $work/copy
cp -r design.json rtl tb $work/copy/

# BAD INPUT
# The line-write arbiter grants in no cycle after a grant, so the other ports' one-beat lines are written at
# half the rate and a line owned at its last beat waits longer than the derived W5 + W6 of 4 fclk.
sed -i "s/assign request = line_valid & ~line_accept & {4{queue_room}};/assign request = line_valid \& {4{line_accept == '0}} \& {4{queue_room}};/" \
  $work/copy/rtl/pwo_line_write.sv
if cmp -s rtl/pwo_line_write.sv $work/copy/rtl/pwo_line_write.sv; then
  echo "FAIL the bad input was not planted"
  exit 1
fi
python3 scripts/bench_assert.py design.json --root $work/copy --out $work/run --threads ${THREADS:-2} --only latency \
  > $work/log 2>&1
status=$?
late="^ERROR .* owned line in bursts: port [0-3] line [0-9a-f]+ waited [0-9]+ fclk"
if [ $status -ne 0 ] && grep -Eq "$late" $work/run/*.log; then
  echo "PASS the owned-line burst check fails on its bad input"
  echo "  $(grep -Ehm1 "$late" $work/run/*.log)"
else
  echo "FAIL the owned-line burst check gave no failure on its bad input (exit $status, see $work/log)"
  exit 1
fi
