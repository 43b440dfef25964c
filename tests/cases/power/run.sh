#!/usr/bin/env bash
# usage: tests/cases/power/run.sh
# each case must end as its line says; the control case must pass
set -uo pipefail
cd "$(dirname "$0")/../../.."

out=build/power/cases
rm -rf "$out"
python3 tests/cases/power/make_cases.py "$out" || exit 1
library=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
passed=0
failed=0

# timer and report on the tiny design
measure() {
  local name=$1 saif=$2 regions=$3
  shift 3
  local folder=$out/$name
  mkdir -p "$folder"
  POWER_OUT=$folder POWER_NETLIST=$out/tiny.v POWER_SPEF=$out/tiny.spef POWER_SDC=$out/tiny.sdc \
    POWER_LIBS=$library POWER_TOP=tiny POWER_SAIF=$out/$saif POWER_SCOPE=tiny_tb/dut POWER_MACROS="RM_*" \
    timeout 120 sta -no_init -no_splash -exit flow/power/power.tcl > "$folder/timer.log" 2>&1
  if ! grep -qx "power done" "$folder/timer.log"; then
    echo "FAIL power timer: $(grep -m1 -E '^Error' "$folder/timer.log")"
    return 1
  fi
  python3 flow/power/power_report.py "$folder" --regions "$out/$regions" --level tiny --case "$name" --voltage 1.2 "$@"
}

expect() {
  local name=$1 pattern=$2 log=$out/$1.log
  shift 2
  "$@" > "$log" 2>&1
  local code=$?
  local ended=FAIL
  [ $code = 0 ] && ended=PASS
  if grep -qE "$pattern" "$log" && [ "${pattern:1:4}" = $ended ]; then
    passed=$((passed + 1))
    printf '%-16s as expected: %s\n' "$name" "$(grep -m1 -E "$pattern" "$log")"
  else
    failed=$((failed + 1))
    printf '%-16s NOT as expected (exit %d, wanted %s), see %s\n' "$name" $code "$pattern" "$log"
  fi
}

expect control "^PASS activity annotates 100.0 %" measure control full.saif tiny.regions
figure=$(python3 -c "import json; print(json.load(open('$out/control/summary.json'))['power_mw'])" 2> /dev/null || echo 1)
near=$(awk -v f="$figure" 'BEGIN { print f * 1.02 }')
far=$(awk -v f="$figure" 'BEGIN { print f * 1.10 }')
expect figure_near "^PASS .*within 3 %" measure figure_near full.saif tiny.regions --expected-mw "$near" --expected-from near
expect figure_far "^FAIL .*within 3 %" measure figure_far full.saif tiny.regions --expected-mw "$far" --expected-from far
expect sparse "^FAIL activity annotates" measure sparse sparse.saif tiny.regions
expect garbled "^FAIL power timer: .*not understood" measure garbled garbled.saif tiny.regions
expect no_gate "^FAIL regional gate u_other.u_icg" measure no_gate full.saif tiny_no_gate.regions
expect missing_spef "^FAIL power missing input" env POWER_BAND_SPEF=$out/missing.spef POWER_LEVEL=band POWER_CASE=full \
  POWER_OUT=$out/missing_spef flow/power/run_power.sh

echo "$passed passed, $failed failed"
[ $failed = 0 ]
