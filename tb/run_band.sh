#!/usr/bin/env bash
set -u

cd "$(dirname "$0")/.."

out=${TB_OUT:-build/tbband/tb}
mkdir -p "$out"

stdcell=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

tests="workload reset_hold reset_smp reset_cv gate swaps saturate phases symmetric_lanes"
if [ $# -gt 0 ]; then
  tests="$*"
fi

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps --top-module band_tb -DFUNCTIONAL \
  --Mdir "$out/obj" -o band_tb \
  "$stdcell/sg13g2_udp.v" "$stdcell/sg13g2_stdcell.v" \
  rtl/common/bsa_clock_gate.sv rtl/common/bsa_sync2.sv rtl/band/*.sv \
  model/bsa_model_pkg.sv tb/band_tb_pkg.sv tb/band_tb.sv \
  > "$out/build.log" 2>&1
if [ $? -ne 0 ] || [ ! -x "$out/obj/band_tb" ]; then
  tail -n 30 "$out/build.log"
  echo "build failed"
  exit 1
fi

passed=0
failed=0
for test in $tests; do
  log="$out/$test.log"
  start=$(date +%s.%N)
  timeout 60 "$out/obj/band_tb" "+test=$test" "+period_ns=7.518" > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v "^- " "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    passed=$((passed + 1))
    printf "%-12s pass  %6.1f s\n" "$test" "$seconds"
  else
    failed=$((failed + 1))
    printf "%-12s FAIL  %6.1f s  (%s)\n" "$test" "$seconds" "$log"
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
