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
miss="^LATENCY MISS .* granted at .* not on fab_wr by"
count="^FIGURE grant_latency_misses [1-9]"
if grep -Eq "$miss" $work/run/*.log && grep -Eq "$count" $work/run/*.log; then
  echo "PASS the bad input gives grant latency misses: $(grep -Ehm1 "$count" $work/run/*.log)"
  echo "  $(grep -Ehm1 "$miss" $work/run/*.log)"
else
  echo "FAIL the latency check gave no miss on its bad input (exit $status, see $work/log)"
  exit 1
fi
