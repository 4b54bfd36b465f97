#!/bin/bash
set -u
cd "$(dirname "$0")/../../.."
work=${CHECK_WORK:-$PWD/build/checks/latency_grant_bad}
rm -rf $work
mkdir -p $work/copy
cp -r design.json rtl tb $work/copy/

# BAD INPUT
# Every grant reaches the top's east-edge register 12 fclk late, so a line owned after its last beat
# leaves 18 fclk (16.0 ns) after its grant, beyond the 15.34 ns of the bound.
sed -i -f tests/cases/latency_grant/plant.sed $work/copy/rtl/pwo_grant_route.sv
if cmp -s rtl/pwo_grant_route.sv $work/copy/rtl/pwo_grant_route.sv; then
  echo "FAIL the bad input was not planted"
  exit 1
fi
python3 scripts/bench_assert.py design.json --root $work/copy --out $work/run --threads ${THREADS:-2} --only latency \
  > $work/log 2>&1
status=$?
# The grant bursts' checks also fail on it, so the run can stop at its tenth error before it prints its figures,
# and the misses are counted from their lines.
miss="^LATENCY MISS .* granted at .* not on fab_wr by"
late="^ERROR .* grant burst port 2, .* lines later than the derived"
misses=$(cat $work/run/*.log | grep -Ec "$miss")
if [ $status -ne 0 ] && [ "$misses" -gt 0 ] && grep -Eq "$late" $work/run/*.log; then
  echo "PASS the bad input gives $misses grant latency misses and fails the grant bursts"
  echo "  $(grep -Ehm1 "$miss" $work/run/*.log)"
  echo "  $(grep -Ehm1 "$late" $work/run/*.log)"
else
  echo "FAIL the latency check gave no miss on its bad input (exit $status, see $work/log)"
  exit 1
fi
