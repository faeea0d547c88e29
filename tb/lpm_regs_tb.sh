#!/bin/sh
# Builds and runs tb/lpm_regs_tb.sv with Verilator. With --self-test it runs the bench on a copy
# of the register file whose counters wrap, and passes only if the bench fails there.
set -u
cd "$(dirname "$0")/.."

out=build/tb/lpm_regs
regs=rtl/lpm_regs.sv
expect="BENCH PASS"
if [ "${1:-}" = "--self-test" ]; then
  out=build/tb/lpm_regs_self_test
  mkdir -p $out
  regs=$out/lpm_regs_wrapping.sv
  sed 's/counter_next\[i\] = sum\[32\] ? .1 : sum\[31:0\];/counter_next[i] = sum[31:0];/' rtl/lpm_regs.sv > $regs
  if cmp -s rtl/lpm_regs.sv $regs; then
    echo "self-test: the saturation line was not found in rtl/lpm_regs.sv"
    exit 1
  fi
  expect="BENCH FAIL"
fi

mkdir -p $out
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module lpm_regs_tb --Mdir $out/obj \
  rtl/lpm_pkg.sv $regs tb/lpm_regs_tb.sv > $out/build.log 2>&1 || { tail -n 20 $out/build.log; exit 1; }
$out/obj/Vlpm_regs_tb > $out/run.log 2>&1
grep -v '^- ' $out/run.log | grep -E 'ERROR|BENCH|checked' | head -n 12
last=$(grep -E '^BENCH (PASS|FAIL)$' $out/run.log | tail -n 1)
if [ "$last" = "$expect" ]; then
  echo "lpm_regs_tb: $last as expected"
  exit 0
fi
echo "lpm_regs_tb: expected $expect, got ${last:-no verdict}"
exit 1
