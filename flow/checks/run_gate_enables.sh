#!/bin/bash
# usage: run_gate_enables.sh band [RUN]
#        run_gate_enables.sh aligner RUN [BAND_RUN]
# RUN is a sign-off run folder (layout/final.odb, parasitics/CORNER.spef),
# or a flow database (.odb) or DEF, with a .spef of the same name if extracted
set -u -o pipefail

checks=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$checks/../.." && pwd)

give_up() {
  echo "FAIL gate enables: $1"
  echo "$passed passed, $((failed + 1)) failed"
  exit 2
}
passed=0
failed=0

[ $# -ge 1 ] && [ $# -le 3 ] || give_up "usage: $0 band [RUN] | aligner RUN [BAND_RUN]"
level=$1
case $level in
  band) band_run=${2:-$root/build/signoff/band-timing}; levels="band" ;;
  aligner) [ $# -ge 2 ] || give_up "the top needs a run"; run=$2; band_run=${3:-$root/build/signoff/band-timing}; levels="band aligner" ;;
  *) give_up "unknown level '$level'" ;;
esac

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export PLATFORM_DIR=$FLOW_HOME/platforms/ihp-sg13g2
[ -n "${PDK_ROOT:-}" ] || give_up "PDK_ROOT is not set"
command -v openroad > /dev/null || give_up "openroad not found"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell
memories=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
views=${BAND_VIEWS:-$root/build/band/views}
out=$root/build/measures/gates
mkdir -p "$out"
rm -f "$out"/*.log "$out"/*.paths

# layout and parasitics of a run at one corner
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

started=$SECONDS
for corner in slow_1p08V_125C fast_1p32V_m40C; do
  memory_corner=${corner/m40C/m55C}
  view=band_${corner%%_*}.lib
  for part in $levels; do
    name=${part}_$corner
    if [ "$part" = band ]; then
      locate "$band_run" "$corner"
      [ "${layout##*.}" = odb ] || give_up "the partition is measured from a database, not $layout"
      libs="$cells/lib/sg13g2_stdcell_${corner}.lib"
    else
      locate "$run" "$corner"
      libs="$cells/lib/sg13g2_stdcell_${corner}.lib $views/$view"
      for sram in RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist; do
        libs="$libs $memories/lib/${sram}_${memory_corner}.lib"
      done
    fi
    lefs="$PLATFORM_DIR/lef/sg13g2_tech.lef $PLATFORM_DIR/lef/sg13g2_stdcell.lef $views/band.lef"
    for sram in RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist; do
      lefs="$lefs $memories/lef/$sram.lef"
    done
    for file in $libs; do
      [ -s "$file" ] || give_up "missing library $file"
    done

    start=$SECONDS
    GATE_LEVEL=$part CORNER=$corner LAYOUT=$layout SPEF=$spef LIB_FILES=$libs LEF_FILES=$lefs \
      SDC_FILE=$root/flow/constraints/${part}_func.sdc GATE_PATHS=$out/$name.paths \
      timeout "${CHECK_TIMEOUT:-900}" openroad -no_init -exit "$checks/gate_enables.tcl" > "$out/$name.log" 2>&1
    status=$?
    log=$out/$name.log
    if [ $status -ne 0 ] || ! grep -q '^gate enables done: ' "$log" || grep -qE '^\[(ERROR|WARNING STA-16(48|50)\])' "$log"; then
      grep -E '^(Error|\[ERROR)' "$log" | head -5
      give_up "$name stopped with status $status (log $log)"
    fi
    grep -E '^gate enables: ' "$log"
    grep -E '^table: ' "$log" | sed 's/^table: /  /'
    grep -E '^(PASS|FAIL) ' "$log"
    these_passed=$(grep -c '^PASS ' "$log")
    these_failed=$(grep -c '^FAIL ' "$log")
    grep -qx "gate enables done: $these_passed passed, $these_failed failed" "$log" || give_up "the counts in $log do not add up"
    passed=$((passed + these_passed))
    failed=$((failed + these_failed))
    echo "$name run time $((SECONDS - start)) s"
  done
done

echo "run time $((SECONDS - started)) s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
