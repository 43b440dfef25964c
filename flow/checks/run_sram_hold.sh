#!/bin/bash
# usage: run_sram_hold.sh RUN
# RUN is the top's sign-off run folder (layout/final.odb,
# parasitics/CORNER.spef), or a flow database (.odb) or DEF, with a .spef of
# the same name if extracted
set -u -o pipefail

checks=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$checks/../.." && pwd)

passed=0
failed=0
give_up() {
  echo "FAIL sram hold: $1"
  echo "$passed passed, $((failed + 1)) failed"
  exit 2
}

[ $# -eq 1 ] || give_up "usage: $0 RUN"
run=$1

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export PLATFORM_DIR=$FLOW_HOME/platforms/ihp-sg13g2
[ -n "${PDK_ROOT:-}" ] || give_up "PDK_ROOT is not set"
command -v openroad > /dev/null || give_up "openroad not found"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell
memories=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
views=${BAND_VIEWS:-$root/build/band/views}
out=$root/build/measures/sram
mkdir -p "$out"
rm -f "$out"/*.log "$out"/*.pins

# layout and parasitics of the run at one corner
locate() {
  layout=""
  spef=""
  if [ -d "$1" ]; then
    layout=$1/layout/final.odb
    [ -s "$1/parasitics/$2.spef" ] && spef=$1/parasitics/$2.spef
  elif [ "${1##*.}" = odb ]; then
    layout=$1
    [ -s "${1%.odb}.spef" ] && spef=${1%.odb}.spef
  elif [ "${1##*.}" = def ]; then
    layout=$1
    [ -s "${1%.def}.spef" ] && spef=${1%.def}.spef
  fi
  [ -n "$layout" ] && [ -s "$layout" ] || give_up "missing layout in $1"
}

lefs="$PLATFORM_DIR/lef/sg13g2_tech.lef $PLATFORM_DIR/lef/sg13g2_stdcell.lef $views/band.lef"
for sram in RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist; do
  lefs="$lefs $memories/lef/$sram.lef"
done

started=$SECONDS
for corner in slow_1p08V_125C fast_1p32V_m40C; do
  locate "$run" "$corner"
  libs="$cells/lib/sg13g2_stdcell_${corner}.lib $views/band_${corner%%_*}.lib"
  for sram in RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist; do
    libs="$libs $memories/lib/${sram}_${corner/m40C/m55C}.lib"
  done
  for file in $libs; do
    [ -s "$file" ] || give_up "missing library $file"
  done

  start=$SECONDS
  log=$out/$corner.log
  CORNER=$corner LAYOUT=$layout SPEF=$spef LIB_FILES=$libs LEF_FILES=$lefs \
    SDC_FILE=$root/flow/constraints/aligner_func.sdc SRAM_PINS=$out/$corner.pins \
    timeout "${CHECK_TIMEOUT:-900}" openroad -no_init -exit "$checks/sram_hold.tcl" > "$log" 2>&1
  status=$?
  if [ $status -ne 0 ] || ! grep -q '^sram hold done: ' "$log" || grep -qE '^\[(ERROR|WARNING STA-16(48|50)\])' "$log"; then
    grep -E '^(Error|\[ERROR)' "$log" | head -5
    give_up "$corner stopped with status $status (log $log)"
  fi
  grep -E '^sram hold: ' "$log"
  grep -E '^table: ' "$log" | sed 's/^table: /  /'
  grep -E '^(PASS|FAIL) ' "$log"
  these_passed=$(grep -c '^PASS ' "$log")
  these_failed=$(grep -c '^FAIL ' "$log")
  grep -qx "sram hold done: $these_passed passed, $these_failed failed" "$log" || give_up "the counts in $log do not add up"
  passed=$((passed + these_passed))
  failed=$((failed + these_failed))
  echo "$corner run time $((SECONDS - start)) s, every pin in $out/$corner.pins"
done

echo "run time $((SECONDS - started)) s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
