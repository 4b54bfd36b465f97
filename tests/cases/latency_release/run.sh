#!/bin/bash
set -u
cd "$(dirname "$0")/../../.."
work=${CHECK_WORK:-$PWD/build/checks/latency_release_bad}
rm -rf $work
mkdir -p $work/copy
cp -r design.json rtl tb $work/copy/

# BAD INPUT
# The release arbiter skips a port for two cycles after its grant, so a port releases one line per 3 fclk and
# the line granted second in the grant burst leaves later than the derived figure of 51 fclk.
sed -i -f tests/cases/latency_release/plant.sed $work/copy/rtl/pwo_release.sv
if cmp -s rtl/pwo_release.sv $work/copy/rtl/pwo_release.sv; then
  echo "FAIL the bad input was not planted"
  exit 1
fi
python3 scripts/bench_assert.py design.json --root $work/copy --out $work/run --threads ${THREADS:-2} --only latency \
  > $work/log 2>&1
status=$?
late="^ERROR .* grant burst port 2, other ports idle: [0-9]+ lines later than the derived"
if [ $status -ne 0 ] && grep -Eq "$late" $work/run/*.log; then
  echo "PASS the grant burst check fails on its bad input"
  echo "  $(grep -Ehm1 "$late" $work/run/*.log)"
else
  echo "FAIL the grant burst check gave no failure on its bad input (exit $status, see $work/log)"
  exit 1
fi
