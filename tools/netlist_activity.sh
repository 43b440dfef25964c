#!/usr/bin/env bash
# usage: tools/netlist_activity.sh FILE_LIST SCOPE ACTIVITY LOG TOP... -- PLUSARG...
# runs a testbench on routed netlists without delays and writes the toggle
# counts of the nets under SCOPE (dotted path) as SAIF to ACTIVITY;
# ACTIVITY_FROM_NS starts the count later, ACTIVITY_INCLUDE adds an include
# folder, ACTIVITY_TIMEOUT bounds the run in seconds
set -uo pipefail

fail() {
  echo "FAIL netlist activity: $1"
  exit 1
}

[ $# -ge 6 ] || fail "usage: $0 FILE_LIST SCOPE ACTIVITY LOG TOP... -- PLUSARG..."
files=$1
scope=$2
activity=$3
log=$4
shift 4
tops=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  tops+=(--top "$1")
  shift
done
[ $# -gt 0 ] || fail "no -- before the plusargs"
shift

command -v poppy > /dev/null || fail "poppy not found"
[ -s "$files" ] || fail "missing file list $files"
while read -r file; do
  [ -f "$file" ] || fail "missing source $file"
done < "$files"

options=()
[ -n "${ACTIVITY_INCLUDE:-}" ] && options+=("+incdir+$ACTIVITY_INCLUDE")
# the start is given in ticks of the 1 ps precision that the benches use
if [ -n "${ACTIVITY_FROM_NS:-}" ]; then
  ticks=$(awk -v ns="$ACTIVITY_FROM_NS" 'BEGIN { printf "%d", ns * 1000 + 0.5 }')
  options+=(--activity-from "$ticks")
fi

# zero delay from a random power-up state
# the kit's cell models start their flops at X, which silicon does not, so
# every sequential table starts from a seeded random value and every other
# variable from zero; the memories are preloaded by the caller
rm -f "$activity"
timeout "${ACTIVITY_TIMEOUT:-1800}" poppy sim -f "$files" "${options[@]}" -DFUNCTIONAL -nospecify \
  --timescale 1ns/1ps "${tops[@]}" --seed 1 --threads 4 --build-threads 4 \
  --x-initial 0 -initreg random:1 \
  --activity "$activity" --activity-scope "$scope" "$@" > "$log" 2>&1
code=$?
[ $code != 124 ] || fail "the run timed out, see $log"
grep -q ': error: ' "$log" && fail "the testbench did not build, see $log"
[ $code = 0 ] || fail "the simulator ended with $code, see $log"
[ -s "$activity" ] || fail "no activity written, see $log"
echo "netlist activity: $activity"
