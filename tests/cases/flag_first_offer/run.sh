#!/bin/bash
set -u
cd "$(dirname "$0")/../../.."
work=${CHECK_WORK:-$PWD/build/checks/flag_first_offer_bad}
rm -rf $work
mkdir -p $work/copy
cp -r design.json rtl tb $work/copy/

# BAD INPUT
# The flag is loaded at every cycle in which a line waits and not at its first offer, so a line granted while
# it waits on the line bus is pushed at its line write.
sed -i "s/assign offer_load = out_valid_next \&\& !(line_valid \&\& !line_accept);/assign offer_load = out_valid_next \&\& !(!line_valid \&\& !line_accept);/" \
  $work/copy/rtl/pwo_line_asm.sv
if cmp -s rtl/pwo_line_asm.sv $work/copy/rtl/pwo_line_asm.sv; then
  echo "FAIL the bad input was not planted"
  exit 1
fi
python3 scripts/bench_assert.py design.json --root $work/copy --out $work/run --threads ${THREADS:-2} \
  --run "+test=latency +seed=10" > $work/log 2>&1
status=$?
early="^ERROR .* release flag fixed at the first offer, port [0-3] filling: port [0-3]'s line, owned only after it was offered, was written"
if [ $status -ne 0 ] && grep -Eq "$early" $work/run/*.log; then
  echo "PASS the first-offer flag check fails on its bad input"
  echo "  $(grep -Ehm1 "$early" $work/run/*.log)"
else
  echo "FAIL the first-offer flag check gave no failure on its bad input (exit $status, see $work/log)"
  exit 1
fi
