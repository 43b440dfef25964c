#!/usr/bin/env bash
# usage: tools/reset_check.sh [FILE.sv ...]
# each FILE takes the place of the RTL file of the same name, to try a changed copy
set -uo pipefail

cd "$(dirname "$0")/.."

fail() {
  echo "reset check: FAIL, $1"
  exit 1
}

command -v poppy > /dev/null || fail "poppy not found"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT not set"

# sources
rtl=(rtl/common/*.sv rtl/band/*.sv rtl/top/*.sv)
for replacement in "$@"; do
  [ -f "$replacement" ] || fail "no file $replacement"
  found=0
  for index in "${!rtl[@]}"; do
    if [ "$(basename "${rtl[$index]}")" = "$(basename "$replacement")" ]; then
      rtl[$index]=$replacement
      found=1
    fi
  done
  [ $found = 1 ] || fail "$replacement replaces no RTL file"
done

cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
files=(
  "${rtl[@]}"
  "$cells/sg13g2_udp.v"
  "$cells/sg13g2_stdcell.v"
  "$srams/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
  "$srams/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  model/bsa_model_pkg.sv
  tb/reset_check_tb.sv
)
for file in "${files[@]}"; do
  [ -f "$file" ] || fail "missing $file"
done

out=${RESET_CHECK_OUT:-build/reset_check}
mkdir -p "$out" || fail "cannot make $out"
rm -f "$out"/*.log
printf '%s\n' "${files[@]}" > "$out/files.f"

limit=${RESET_CHECK_TIMEOUT:-600}
[[ $limit =~ ^[0-9.]+$ ]] && [ "$limit" != 0 ] || fail "bad RESET_CHECK_TIMEOUT $limit"
start=$SECONDS

# one run into $out/NAME.log, with the cell models' timing checks off
simulate() {
  local name=$1
  shift
  timeout "$limit" poppy sim -f "$out/files.f" -DFUNCTIONAL -nospecify --timescale 1ns/1ps \
    --top reset_check_tb --seed 1 --threads 2 --build-threads 2 "$@" > "$out/$name.log" 2>&1
  local code=$?
  local elapsed=$((SECONDS - start))

  if [ $code = 124 ]; then
    fail "$name run timed out after ${limit} s, see $out/$name.log"
  fi
  if grep -q "RESET CHECK FAIL" "$out/$name.log"; then
    fail "$name run: $(grep -m1 'RESET CHECK FAIL' "$out/$name.log" | sed 's/.*RESET CHECK FAIL: //'), see $out/$name.log"
  fi
  if [ $code != 0 ] && grep -q ': error: ' "$out/$name.log"; then
    fail "$name run: build failed, see $out/$name.log"
  fi
  if [ $code != 0 ]; then
    fail "$name run: poppy exit $code after ${elapsed} s, see $out/$name.log"
  fi
  if ! grep -q "^RESET CHECK PASS" "$out/$name.log"; then
    fail "$name run: no pass line after ${elapsed} s, see $out/$name.log"
  fi
}

# the check itself starts from X in every flop, latch and memory
simulate unknown

# a four-state run takes the else branch of an unknown condition and can show a
# known value that no real start gives, so the bench also runs from random
# two-state starts of the block, where its zero and register checks still apply
simulate random1 --two-state=random:1 --two-state-module aligner
simulate random2 --two-state=random:2 --two-state-module aligner

echo "reset check: PASS in $((SECONDS - start)) s, X start and two random starts, $(grep -m1 'cycles checked' "$out/unknown.log")"
