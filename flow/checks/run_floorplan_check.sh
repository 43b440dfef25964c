#!/bin/bash
# usage: run_floorplan_check.sh LEVEL DEF CONFIG_MK [SCANDEF]
set -u -o pipefail

checks=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$checks/../.." && pwd)

give_up() {
  echo "FAIL floorplan check: $1"
  echo "0 passed, 1 failed"
  exit 2
}

if [ $# -lt 3 ] || [ $# -gt 4 ]; then
  echo "usage: $0 LEVEL DEF CONFIG_MK [SCANDEF]" >&2
  give_up "wrong arguments"
fi
level=$1
def=$2
config=$3
scandef=${4:-}

# inputs
[ -f "$checks/${level}_targets.tcl" ] || give_up "no targets for level '$level'"
for file in "$def" "$config" $scandef; do
  [ -s "$file" ] || give_up "missing input $file"
done
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
[ -n "${PDK_ROOT:-}" ] || give_up "PDK_ROOT is not set"
command -v openroad > /dev/null || give_up "openroad not found"

# the partition's abstract, as the top's flow takes it
if [ "$level" = aligner ]; then
  export PARTITION_LEF=${BAND_LEF:-$root/build/aligner/band_placeholder/band.lef}
  [ -s "$PARTITION_LEF" ] || give_up "missing partition abstract $PARTITION_LEF"
fi

log=$(mktemp)
trap 'rm -f "$log"' EXIT
start=$SECONDS
CHECK_LEVEL=$level CHECK_DEF=$def CHECK_CONFIG=$config CHECK_SCANDEF=$scandef \
  timeout "${CHECK_TIMEOUT:-600}" openroad -no_init -exit "$checks/floorplan_targets.tcl" > "$log" 2>&1
status=$?

grep -E '^(PASS|FAIL) ' "$log"
passed=$(grep -c '^PASS ' "$log")
failed=$(grep -c '^FAIL ' "$log")

# a run that stopped early, or one with an error from the tool, fails
if [ $status -ne 0 ] || ! grep -q "^checked $level\$" "$log" || grep -q '^\[ERROR' "$log"; then
  grep -E '^ERROR|^\[ERROR|^Error' "$log" | head -5
  echo "FAIL floorplan check: openroad stopped with status $status"
  failed=$((failed + 1))
fi

echo "run time $((SECONDS - start)) s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
