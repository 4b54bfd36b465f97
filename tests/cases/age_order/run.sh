#!/bin/bash
set -u
cd "$(dirname "$0")/../../.."
work=${CHECK_WORK:-$PWD/build/checks/age_order_bad}
threads=${THREADS:-2}
rm -rf $work
failed=0

# Each bad input breaks one rule of the age order and must trip the assertion that states it.
plant() {
  local name=$1 file=$2 edit=$3 test=$4 assertion=$5
  mkdir -p $work/$name/copy
  cp -r design.json rtl tb $work/$name/copy/
  sed -i "$edit" $work/$name/copy/$file
  if cmp -s $file $work/$name/copy/$file; then
    echo "FAIL $name: the bad input was not planted"
    failed=1
    return
  fi
  python3 scripts/bench_assert.py design.json --root $work/$name/copy --out $work/$name/run --threads $threads \
    --only "$test" > $work/$name/log 2>&1
  if grep -q "Assertion failed.*$assertion" $work/$name/log; then
    echo "PASS $name: $(grep -m1 -o 'Assertion failed in [^:]*' $work/$name/log)"
  else
    echo "FAIL $name: $assertion did not fire (see $work/$name/log)"
    failed=1
  fi
}

# BAD INPUTS
# A held new entry is loaded onto rfo_* when it is the only candidate.
plant held_rfo_offered rtl/pwo_write_queue.sv \
  "s/rfo_valid <= (rfo_candidates & ~rfo_cancel) != '0;/rfo_valid <= rfo_candidates != '0;/" \
  grants offered_rfo_pending

# A new dependency row keeps an entry that commits in the stage cycle.
plant stage_commit_kept rtl/pwo_commit_tracker.sv \
  "s/new_row\[j\] = allocated\[j\] \&\& !committed\[j\] \&\& !commit_onehot\[j\]/new_row[j] = allocated[j] \&\& !committed[j]/" \
  "mixed +seed=2" dependency_on_older_open

# The hold may name the new entry itself, through the youngest flag left by its last occupant.
plant hold_on_itself rtl/pwo_commit_tracker.sv \
  "s/assign hold_select = same_line \& youngest \& ~new_onehot;/assign hold_select = same_line \& youngest;/" \
  "mixed +seed=2" hold_on_older_open_line

# A freed entry stays owned, so a one-beat line in its next occupant reads the old ownership.
plant owned_after_free rtl/pwo_write_queue.sv \
  "s/owned <= (owned | take_onehot) \& ~entry_free \& ~yield_taken;/owned <= (owned | take_onehot) \& ~yield_taken;/" \
  workload free_entry_clear

exit $failed
