#!/usr/bin/env bash
# usage: tools/scan_shift.sh LEVEL NETLIST [PARTITION_NETLIST]
# LEVEL is band or aligner; without PARTITION_NETLIST the top takes the
# partition's RTL, whose chains are then left unchecked
# SCAN_SHIFT_PLUSARGS adds plusargs, such as +drop_scan_en=CYCLE, a bad input
set -uo pipefail

fail() {
  echo "scan shift: FAIL, $1"
  echo "0 passed, 1 failed"
  exit 1
}

[ $# -ge 2 ] && [ $# -le 3 ] || fail "usage: tools/scan_shift.sh LEVEL NETLIST [PARTITION_NETLIST]"
level=$1
case $level in
  band) top_level=0 ;;
  aligner) top_level=1 ;;
  *) fail "unknown level $level" ;;
esac
[ "$level" = aligner ] || [ $# = 2 ] || fail "a partition netlist is only taken at the top"
netlist=$(realpath -e "$2" 2> /dev/null) || fail "no netlist $2"
partition=
if [ $# = 3 ]; then
  partition=$(realpath -e "$3" 2> /dev/null) || fail "no partition netlist $3"
fi

cd "$(dirname "$0")/.."

command -v poppy > /dev/null || fail "poppy not found"
command -v python3 > /dev/null || fail "python3 not found"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT not set"

# sources
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
files=("$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v")
if [ "$level" = aligner ]; then
  files+=(
    "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$srams/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
    "$srams/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  )
  if [ -n "$partition" ]; then
    files+=("$partition")
  else
    files+=(rtl/common/*.sv rtl/band/*.sv)
  fi
fi
files+=("$netlist" tb/scan_shift_tb.sv)
for file in "${files[@]}" flow/checks/scan_trace.py; do
  [ -f "$file" ] || fail "missing $file"
done

out=${SCAN_SHIFT_OUT:-build/scan_shift/$level}
mkdir -p "$out" || fail "cannot make $out"
rm -f "$out/trace.txt" "$out/shift.log"
printf '%s\n' "${files[@]}" > "$out/files.f"

limit=${SCAN_SHIFT_TIMEOUT:-600}
[[ $limit =~ ^[0-9]+$ ]] && [ "$limit" != 0 ] || fail "bad SCAN_SHIFT_TIMEOUT $limit"
start=$SECONDS

# chains from the netlist itself
trace=(python3 flow/checks/scan_trace.py "$level" "$netlist")
[ -n "$partition" ] && trace+=("$partition")
timeout "$limit" "${trace[@]}" > "$out/trace.txt" 2> "$out/trace.err"
code=$?
[ $code -le 1 ] || fail "the trace could not read the netlist: $(head -n 1 "$out/trace.err")"

declare -A traced
plusargs=()
chains=0
while read -r _ index kind value _ _ _ inverted; do
  chains=$((chains + 1))
  case $kind in
    length)
      traced[$index]=$value
      plusargs+=("+length_$index=$value" "+invert_$index=$inverted")
      ;;
    enters) traced[$index]=opaque ;;
    *) traced[$index]=broken ;;
  esac
done < <(grep '^chain ' "$out/trace.txt")
[ $chains -gt 0 ] || fail "the trace found no chain, see $out/trace.txt"

# shift, from X in every flop and latch
timeout "$limit" poppy sim -f "$out/files.f" -DFUNCTIONAL -nospecify --timescale 1ns/1ps \
  --top scan_shift_tb -GTOP_LEVEL=$top_level --seed 1 --threads 2 --build-threads 2 \
  +chains=$chains "${plusargs[@]}" ${SCAN_SHIFT_PLUSARGS:-} > "$out/shift.log" 2>&1
code=$?
[ $code != 124 ] || fail "the shift timed out after $limit s, see $out/shift.log"
grep -q ': error: ' "$out/shift.log" && fail "the bench did not build, see $out/shift.log"
grep -q '^SCAN SHIFT ERROR' "$out/shift.log" && fail "$(grep -m1 '^SCAN SHIFT ERROR' "$out/shift.log" | cut -d' ' -f4-)"
[ $code = 0 ] || fail "the simulator ended with $code, see $out/shift.log"
grep -q '^SCAN SHIFT END' "$out/shift.log" || fail "the shift did not finish, see $out/shift.log"

# trace against shift
passed=0
failed=0
unchecked=0
printf '%-6s %-8s %-8s %s\n' chain trace shift result
for index in $(printf '%s\n' "${!traced[@]}" | sort -n); do
  expected=${traced[$index]}
  measured=$(grep -m1 "^SCAN SHIFT chain $index measured" "$out/shift.log" | cut -d' ' -f6)
  measured=${measured:-missing}
  if [ "$expected" = opaque ]; then
    result="not checked, partition RTL"
    unchecked=$((unchecked + 1))
  elif [ "$expected" = "$measured" ]; then
    result=PASS
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  printf '%-6s %-8s %-8s %s\n' "$index" "$expected" "$measured" "$result"
done

# flops that no chain reaches
summary=$(grep '^scan flops ' "$out/trace.txt")
echo "$summary"
unchained=$(echo "$summary" | awk '{print $7}')
if [ "${unchained:-1}" != 0 ]; then
  echo "unchained scan flops: FAIL, see $out/trace.txt"
  failed=$((failed + 1))
fi
grep '^chain .* \(broken\|enters\)' "$out/trace.txt"

note=""
[ $unchecked = 0 ] || note=", $unchecked not checked"
echo "shift of $level in $((SECONDS - start)) s, logs in $out"
echo "$passed passed, $failed failed$note"
[ $failed = 0 ]
