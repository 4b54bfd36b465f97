#!/bin/bash
set -u
cd "$(dirname "$0")/../../.."
work=${CHECK_WORK:-$PWD/build/checks/zero_length_bad}
rm -rf $work
mkdir -p $work/copy
cp -r design.json rtl tb $work/copy/

# BAD INPUT
# The length decrement is taken at eleven bits, so a length of 0 is framed as 2047 DW: 512 beats at
# addr[3:2] = 0, and one beat at 1 to 3.
sed -i "s/assign last_dw = 11'(p1_addr\[3:2\]) + 11'(10'(p1_len - 10'd1));/assign last_dw = 11'(p1_addr[3:2]) + 11'(p1_len - 10'd1);/" \
  $work/copy/rtl/pwo_ingress.sv
if cmp -s rtl/pwo_ingress.sv $work/copy/rtl/pwo_ingress.sv; then
  echo "FAIL the bad input was not planted"
  exit 1
fi
python3 scripts/bench_assert.py design.json --root $work/copy --out $work/run --threads ${THREADS:-2} \
  --run "+test=framing +seed=5" > $work/log 2>&1
status=$?
inside="ERROR .* unexpected write by port"
lost="ERROR .* not drained after .* lines waiting"
if [ $status -ne 0 ] && grep -Eq "$inside" $work/run/*.log && grep -Eq "$lost" $work/run/*.log; then
  echo "PASS the framing run fails on its bad input"
  echo "  $(grep -Ehm1 "$inside" $work/run/*.log)"
  echo "  $(grep -Ehm1 "$lost" $work/run/*.log | cut -c1-200)"
else
  echo "FAIL the framing run did not write a line from inside a malformed TLP and lose good lines (exit $status, see $work/log)"
  exit 1
fi
