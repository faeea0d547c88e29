#!/bin/sh
# Builds tb/sram_guard_tb.sv with Verilator and runs it on each module that checks the macros'
# mode-change rule. With rst_n high, a mode change right after an access must stop the run at
# the module's first assertion, and an access right after a mode change at its second; a core
# reset that drops A_BIST_EN in mid-cycle after an access, then a legal change, must end with
# GUARD PASS. Prints one line a run and fails unless all nine match.
set -u
cd "$(dirname "$0")/.."

out=build/tb/sram_guard
mkdir -p $out
verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --top-module sram_guard_tb --Mdir $out/obj \
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  tb/sram_model.sv rtl/sram_256x64.sv rtl/sram_512x32.sv rtl/sram_512x64.sv rtl/clock_gate.sv rtl/level_bank.sv tb/sram_guard_tb.sv \
  > $out/build.log 2>&1 || { tail -n 20 $out/build.log; exit 1; }

misses=0
for dut in root nexthop bank; do
  case $dut in
    root) file=sram_256x64.sv ;;
    nexthop) file=sram_512x32.sv ;;
    bank) file=level_bank.sv ;;
  esac
  # the first assertion checks the cycles before and of the change, the second the cycle after
  lines=$(grep -n 'assert property' rtl/$file | cut -d: -f1)
  if [ $(echo "$lines" | wc -l) -ne 2 ]; then
    echo "$dut: rtl/$file has not two assertions"
    exit 1
  fi
  for run in mission entry reset; do
    log=$out/$dut-$run.log
    $out/obj/Vsram_guard_tb +dut=$dut +case=$run > $log 2>&1
    status=$?
    if [ $run != reset ]; then
      line=$(echo "$lines" | sed -n 1p)
      [ $run = entry ] && line=$(echo "$lines" | sed -n 2p)
      if [ $status -ne 0 ] && grep -q "$file:$line: Assertion failed" $log && ! grep -q "GUARD PASS" $log; then
        echo "$dut $run: stopped by the assertion at $file:$line, as it must: $(grep -m1 'Assertion failed' $log)"
      else
        echo "$dut $run: MISS, not stopped by the assertion at $file:$line (exit $status): $(grep -m1 -E 'Assertion failed|GUARD' $log)"
        misses=$((misses + 1))
      fi
    else
      if [ $status -eq 0 ] && grep -q "^GUARD PASS: $dut" $log && ! grep -q "Assertion failed" $log; then
        echo "$dut $run: GUARD PASS, the reset in mid-cycle and the later legal change pass"
      else
        echo "$dut $run: MISS, exit $status: $(grep -m1 -E 'Assertion failed|GUARD|Error' $log)"
        misses=$((misses + 1))
      fi
    fi
  done
done
if [ $misses -eq 0 ]; then
  echo "sram guard: 9 of 9 runs as expected: PASS"
  exit 0
fi
echo "sram guard: $misses of 9 runs not as expected: FAIL"
exit 1
