#!/bin/bash
set -u
cd "$(dirname "$0")/../../.."
work=${CHECK_WORK:-$PWD/build/checks/arbiter_order}
rm -rf $work
mkdir -p $work

# RTL AND NETLIST
# The netlist is read with the slang front end, as the flow's synthesis reads the RTL.
yosys -q -m slang -p "read_slang rtl/pwo_line_write.sv --top pwo_line_write; synth -top pwo_line_write -flatten; write_verilog -noattr $work/netlist.v" \
  > $work/yosys.log 2>&1 || { echo "FAIL synthesis, see $work/yosys.log"; exit 1; }
for view in rtl netlist; do
  source=rtl/pwo_line_write.sv
  [ $view = netlist ] && source=$work/netlist.v
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module order_tb --Mdir $work/$view \
    $source tests/cases/arbiter_order/order_tb.sv > $work/$view.log 2>&1 || { echo "FAIL build of $view, see $work/$view.log"; exit 1; }
  echo "$view grants: $($work/$view/Vorder_tb | grep -v '^-')"
done
