#!/bin/bash
set -u
cd "$(dirname "$0")/../../.."

mode=compare
if [ "${1:-}" = "--mutant" ]; then
  mode=mutant
  shift
fi
old_commit=${1:-8778153}
work=${AGE_ROWS_WORK:-$PWD/build/age_rows}
threads=${THREADS:-3}
starts=${AGE_ROWS_STARTS:-"zero 17 23"}

rm -rf $work/$mode
mkdir -p $work/$mode
log=$work/$mode/summary.txt
: > $log

# COPIES OF THE RTL
# The bench, the wrappers' models and the design list are this checkout's, so that only the RTL differs.
files=$(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
mkdir -p $work/$mode/old $work/$mode/new
for version in old new; do
  mkdir -p $work/$mode/$version/src/rtl $work/$mode/$version/src/tb
  cp -r rtl/models $work/$mode/$version/src/rtl/
  cp tb/*.sv $work/$mode/$version/src/tb/
done
for name in rtl/*.sv; do
  git show $old_commit:$name > $work/$mode/old/src/$name || { echo "FAIL no $name at $old_commit"; exit 1; }
  cp $name $work/$mode/new/src/$name
done

if [ $mode = mutant ]; then
  # The new rows keep every bit of an entry that is allocated again, so its age is wrong from then on.
  sed -i "s/: earlier & ~alloc_onehot)/: earlier)/" $work/$mode/new/src/rtl/pwo_commit_tracker.sv
  if cmp -s rtl/pwo_commit_tracker.sv $work/$mode/new/src/rtl/pwo_commit_tracker.sv; then
    echo "FAIL the mutant was not planted"
    exit 1
  fi
fi

# PRINTER
# Every output of each pwo_port instance is sampled at its fclk edge and printed when it changes.
outputs=$(sed -n 's/^ *output *logic *\(\[[^]]*\]\)\? *\([a-z_0-9]*\).*/\2/p' rtl/pwo_port.sv)
for version in old new; do
  ported=$(sed -n 's/^ *output *logic *\(\[[^]]*\]\)\? *\([a-z_0-9]*\).*/\2/p' $work/$mode/$version/src/rtl/pwo_port.sv)
  if [ "$ported" != "$outputs" ]; then
    echo "FAIL the $version pwo_port has other outputs"
    exit 1
  fi
done
count=$(echo $outputs | wc -w)
if [ $count -lt 15 ]; then
  echo "FAIL only $count outputs found in rtl/pwo_port.sv"
  exit 1
fi
concatenation=$(echo $outputs | tr ' ' ',')
cat > $work/$mode/printer.sv <<EOF
module age_rows_printer #(
  parameter int WIDTH = 1
) (
  input logic             fclk,
  input logic [WIDTH-1:0] outputs
);

  logic [WIDTH-1:0] last;
  bit               started = 0;

  always @(posedge fclk) begin
    if (!started || outputs != last)
      \$display("AGE_ROWS %0.3f %m %h", \$realtime, outputs);
    started = 1;
    last = outputs;
  end

endmodule

bind pwo_port age_rows_printer #(.WIDTH(\$bits({$concatenation}))) u_age_rows_printer (
  .fclk    (fclk),
  .outputs ({$concatenation})
);
EOF

# BUILDS
for version in old new; do
  source_dir=$work/$mode/$version/src
  sources=$(for name in $files; do echo $source_dir/$name; done)
  models=$(python3 -c 'import sys; sys.path.insert(0, "scripts"); from asap7_models import cell_models; print(cell_models(sys.argv[1], sys.argv[2:]))' \
    $work/$mode/$version $sources) || { echo "FAIL cell models for $version"; exit 1; }
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --top-module tb_honiara_pwo \
    --Mdir $work/$mode/$version/obj -j $threads $models $source_dir/rtl/models/fakeregfile_128x64.sv $sources \
    $work/$mode/printer.sv > $work/$mode/$version/build.log 2>&1 \
    || { echo "FAIL build of $version, see $work/$mode/$version/build.log"; exit 1; }
done

# RUNS
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $work/$mode/runs.txt
jobs=()
while read -r entry; do
  for start in $starts; do
    name=$(echo $entry | tr -d '+' | tr ' =' ',-')_$start
    random=""
    [ $start = zero ] || random="+verilator+rand+reset+2 +verilator+seed+$start"
    for version in old new; do
      jobs+=("$version $name $entry $random")
    done
  done
done < $work/$mode/runs.txt

printf '%s\n' "${jobs[@]}" | xargs -P $threads -I{} bash -c '
  set -- {}
  version=$1
  name=$2
  shift 2
  cd '"$PWD"'
  timeout 600 '"$work/$mode"'/$version/obj/Vtb_honiara_pwo "$@" +period_ns='"$period"' \
    > '"$work/$mode"'/$version/$name.log 2>&1
  echo $? > '"$work/$mode"'/$version/$name.status'

# COMPARISON
differing=0
failing=0
failing_new=0
total=0
for job in "${jobs[@]}"; do
  set -- $job
  [ $1 = old ] || continue
  name=$2
  total=$((total + 1))
  for version in old new; do
    grep '^AGE_ROWS ' $work/$mode/$version/$name.log | sort > $work/$mode/$version/$name.changes
  done
  changes=$(wc -l < $work/$mode/old/$name.changes)
  verdict=identical
  if [ $changes -eq 0 ]; then
    verdict="no changes printed"
    differing=$((differing + 1))
  elif ! cmp -s $work/$mode/old/$name.changes $work/$mode/new/$name.changes; then
    verdict="differs ($(diff $work/$mode/old/$name.changes $work/$mode/new/$name.changes | grep -c '^[<>]') lines)"
    differing=$((differing + 1))
  fi
  passes=""
  for version in old new; do
    last=$(grep -v '^AGE_ROWS \|^- ' $work/$mode/$version/$name.log | grep . | tail -1)
    status=$(cat $work/$mode/$version/$name.status)
    if [ "$status" != 0 ] || [ "$last" != "BENCH PASS" ]; then
      passes="$passes $version fails"
      if [ $version = old ]; then
        failing=$((failing + 1))
      else
        failing_new=$((failing_new + 1))
      fi
    fi
  done
  printf '%-40s %7d changes  %s%s\n' $name $changes "$verdict" "$passes" | tee -a $log
done

echo "$mode: $((total - differing)) of $total runs identical, bench failed $failing runs on the old RTL and $failing_new on the new" \
  | tee -a $log
if [ $mode = compare ]; then
  [ $differing -eq 0 ] && [ $failing -eq 0 ]
else
  [ $differing -gt 0 ] && [ $failing -eq 0 ]
fi
