#!/bin/bash
set -u
cd "$(dirname "$0")/../../.."
work=${CHECK_WORK:-$PWD/build/checks/latency_queue_stop_bad}
rm -rf $work
mkdir -p $work/copy
cp -r design.json rtl tb $work/copy/

# BAD INPUT
# Release grants take the queue up to seven lines, above the four of the line writes, so while three ports
# release at every edge the count stays at five and no line is written.
sed -i -f tests/cases/latency_queue_stop/plant.sed $work/copy/rtl/pwo_release.sv
if cmp -s rtl/pwo_release.sv $work/copy/rtl/pwo_release.sv; then
  echo "FAIL the bad input was not planted"
  exit 1
fi
python3 scripts/bench_assert.py design.json --root $work/copy --out $work/run --threads ${THREADS:-2} \
  --run "+test=queue_stop +seed=10" > $work/log 2>&1
status=$?
late="^ERROR .* queue stop: port [0-3] line [0-9a-f]+ reached fab_wr_valid [0-9.]+ ns after its last beat"
if [ $status -ne 0 ] && grep -Eq "$late" $work/run/*.log; then
  echo "PASS the queue stop check fails on its bad input"
  echo "  $(grep -Ehm1 "$late" $work/run/*.log)"
else
  echo "FAIL the queue stop check gave no failure on its bad input (exit $status, see $work/log)"
  exit 1
fi
