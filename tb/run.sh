#!/usr/bin/env bash
set -u

cd "$(dirname "$0")/.."

out=${TB_OUT:-build/tb}
rtl=${TB_RTL:-rtl}
mkdir -p "$out"

stdcell=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

tests="workload phases gate gate_adapt reset_smp reset_cv packets reads taptable saturate lms_limits edges hold symmetric_lanes seam_lost seam_phase seam_matched"
if [ $# -gt 0 ]; then
  tests="$*"
fi

# the bench's largest function takes longer to compile with optimization
# than all runs take without it
verilator --binary --timing -j 4 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  -Wno-fatal -Wno-lint -Wno-style \
  --top-module aligner_tb -DFUNCTIONAL -Itb \
  --Mdir "$out/obj" -o aligner_tb \
  "$stdcell/sg13g2_udp.v" "$stdcell/sg13g2_stdcell.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$rtl"/common/*.sv "$rtl"/band/*.sv "$rtl"/top/*.sv \
  model/bsa_model_pkg.sv tb/aligner_tb_pkg.sv tb/aligner_tb.sv \
  > "$out/build.log" 2>&1
if [ $? -ne 0 ] || [ ! -x "$out/obj/aligner_tb" ]; then
  tail -n 30 "$out/build.log"
  echo "build failed"
  exit 1
fi

passed=0
failed=0
for test in $tests; do
  log="$out/$test.log"
  start=$(date +%s.%N)
  # the seam cases run 300 windows, about 270 s each
  limit=120
  case $test in
    seam_phase|seam_matched) limit=600 ;;
  esac
  timeout $limit "$out/obj/aligner_tb" "+test=$test" "+period_ns=7.518" > "$log" 2>&1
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
