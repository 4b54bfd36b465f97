#!/bin/bash
set -u
cd "$(dirname "$0")/../../.."
work=${CHECK_WORK:-$PWD/build/checks/arbiter_order}
arbiters="pwo_line_write pwo_release pwo_rfo_arb"
rm -rf $work
mkdir -p $work/models $work/bad/rtl

# KIT CELL MODELS
# Synthesis keeps the kit's clock gate as a black box, and both simulations take the bench's model of it.
cat > $work/models/icg_box.v <<'BOX'
(* blackbox *)
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
endmodule
BOX
python3 -c "import sys; sys.path.insert(0, 'scripts'); from asap7_models import ICG_MODEL; print(ICG_MODEL.format(name='ICGx1_ASAP7_75t_R'))" \
  > $work/models/icg.v || { echo "FAIL no clock gate model"; exit 1; }

# $1 folder of the arbiters' RTL, $2 work folder. Prints the test's lines and returns 1 on any failure.
check_order() {
  local rtl=$1 out=$2 view status=0
  mkdir -p $out
  for arbiter in $arbiters; do
    yosys -q -p "read_verilog -lib $work/models/icg_box.v; read_slang $rtl/$arbiter.sv rtl/pwo_clock_gate.sv --top $arbiter --extern-modules; synth -top $arbiter -flatten; write_verilog -noattr $out/$arbiter.v" \
      > $out/yosys_$arbiter.log 2>&1 || { echo "FAIL synthesis of $arbiter, see $out/yosys_$arbiter.log"; return 1; }
  done
  for view in rtl netlist; do
    local sources=""
    for arbiter in $arbiters; do
      if [ $view = rtl ]; then sources="$sources $rtl/$arbiter.sv"; else sources="$sources $out/$arbiter.v"; fi
    done
    [ $view = rtl ] && sources="$sources rtl/pwo_clock_gate.sv"
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module order_tb --Mdir $out/$view \
      $work/models/icg.v $sources tests/cases/arbiter_order/order_tb.sv > $out/$view.build.log 2>&1 \
      || { echo "FAIL build of the $view, see $out/$view.build.log"; return 1; }
    $out/$view/Vorder_tb > $out/$view.log 2>&1
    if grep -q "^ORDER PASS" $out/$view.log && ! grep -q "^ERROR" $out/$view.log; then
      echo "PASS $view: every arbiter round robin for each set of three ports and for all four, from reset and after every other set"
    else
      echo "FAIL $view: $(grep -c "^ERROR" $out/$view.log) errors, see $out/$view.log"
      grep -m 3 "^ERROR" $out/$view.log | sed 's/^/  /'
      status=1
    fi
  done
  for arbiter in $arbiters; do
    echo "  $(grep -m1 "^$arbiter ports 1110 from reset" $out/rtl.log)"
  done
  return $status
}

# DESIGN
check_order rtl $work/design
design=$?

# BAD INPUT
# The arbiters compare the ports' positions as signed 2-bit values, which serves two ports of three in turn.
cp rtl/pwo_line_write.sv rtl/pwo_release.sv rtl/pwo_rfo_arb.sv $work/bad/rtl/
sed -i "s/\$unsigned(2'(other - int'(grant_port) - 1)) < \$unsigned(2'(port - int'(grant_port) - 1))/2'(other - int'(grant_port) - 1) < 2'(port - int'(grant_port) - 1)/" \
  $work/bad/rtl/*.sv
for arbiter in $arbiters; do
  if cmp -s rtl/$arbiter.sv $work/bad/rtl/$arbiter.sv; then
    echo "FAIL the bad input was not planted in $arbiter"
    exit 1
  fi
done
echo "bad input, signed compare:"
check_order $work/bad/rtl $work/bad/run > $work/bad.log
bad=$?
sed 's/^/  /' $work/bad.log
missed=""
for view in rtl netlist; do
  for arbiter in $arbiters; do
    grep -q "^ERROR $arbiter " $work/bad/run/$view.log 2>/dev/null || missed="$missed $arbiter/$view"
  done
done

if [ $design -ne 0 ]; then
  echo "FAIL the arbiters are not round robin"
  exit 1
fi
if [ $bad -eq 0 ] || [ -n "$missed" ]; then
  echo "FAIL the order test passed its bad input in:${missed:- every arbiter}"
  exit 1
fi
echo "PASS round robin in every arbiter on the RTL and the netlist, and the signed compare fails in each"
