#!/bin/bash
# usage: run_trunk_report.sh band [RUN]
#        run_trunk_report.sh aligner RUN [BAND_RUN]
# RUN is a sign-off run folder (layout/final.odb, parasitics/CORNER.spef),
# or a flow database (.odb) or DEF, with a .spef of the same name if extracted
set -u -o pipefail

checks=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$checks/../.." && pwd)

give_up() {
  echo "FAIL trunk report: $1"
  echo "0 passed, 1 failed"
  exit 2
}

[ $# -ge 1 ] && [ $# -le 3 ] || give_up "usage: $0 band [RUN] | aligner RUN [BAND_RUN]"
level=$1
case $level in
  band) run=${2:-$root/build/signoff/band-timing}; band_run=$run ;;
  aligner) [ $# -ge 2 ] || give_up "the top needs a run"; run=$2; band_run=${3:-$root/build/signoff/band-timing} ;;
  *) give_up "unknown level '$level'" ;;
esac

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export PLATFORM_DIR=$FLOW_HOME/platforms/ihp-sg13g2
[ -n "${PDK_ROOT:-}" ] || give_up "PDK_ROOT is not set"
command -v openroad > /dev/null || give_up "openroad not found"
corner=slow_1p08V_125C
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell
memories=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
views=${BAND_VIEWS:-$root/build/band/views}
out=$root/build/measures/trunk
mkdir -p "$out"

# layout and parasitics of a run
locate() {
  layout=""
  spef=""
  if [ -d "$1" ]; then
    layout=$1/layout/final.odb
    [ -s "$1/parasitics/$corner.spef" ] && spef=$1/parasitics/$corner.spef
  elif [ "${1##*.}" = odb ]; then
    layout=$1
    [ -s "${1%.odb}.spef" ] && spef=${1%.odb}.spef
  elif [ "${1##*.}" = def ]; then
    layout=$1
    [ -s "${1%.def}.spef" ] && spef=${1%.def}.spef
  fi
  [ -n "$layout" ] && [ -s "$layout" ] || give_up "missing layout in $1"
}

# one session
measure() {
  local name=$1
  shift
  start=$SECONDS
  env "$@" CORNER=$corner timeout "${CHECK_TIMEOUT:-900}" \
    openroad -no_init -exit "$checks/trunk_report.tcl" > "$out/$name.log" 2>&1
  status=$?
  echo "$name: $((SECONDS - start)) s" >> "$out/times"
  if [ $status -ne 0 ] || ! grep -q '^trunk report done: ' "$out/$name.log"; then
    grep -E '^(Error|\[ERROR)' "$out/$name.log" | head -5
    give_up "$name stopped with status $status (log $out/$name.log)"
  fi
  if grep -q '^\[ERROR' "$out/$name.log"; then
    give_up "$name: the tool reported an error (log $out/$name.log)"
  fi
  if grep -qE '^\[WARNING STA-16(48|50)\]' "$out/$name.log"; then
    give_up "$name: the SPEF names objects missing from the layout (log $out/$name.log)"
  fi
}

rm -f "$out/times"
started=$SECONDS

# partition, from its own pins
locate "$band_run"
[ "${layout##*.}" = odb ] || give_up "the partition is measured from a database, not $layout"
measure band TRUNK_LEVEL=band LAYOUT="$layout" SPEF="$spef" \
  LIB_FILES="$cells/lib/sg13g2_stdcell_${corner}.lib" \
  SDC_FILE=$root/flow/constraints/band_func.sdc TRUNK_FIGURES="$out/band_figures.txt"
[ -s "$out/band_figures.txt" ] || give_up "the partition run wrote no figures"
log=$out/band.log

# top, with the partition's figures added to its pin arrivals
if [ "$level" = aligner ]; then
  locate "$run"
  libs="$cells/lib/sg13g2_stdcell_${corner}.lib $views/band_slow.lib"
  lefs="$PLATFORM_DIR/lef/sg13g2_tech.lef $PLATFORM_DIR/lef/sg13g2_stdcell.lef $views/band.lef"
  for sram in RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist; do
    libs="$libs $memories/lib/${sram}_${corner}.lib"
    lefs="$lefs $memories/lef/$sram.lef"
  done
  for file in $libs; do
    [ -s "$file" ] || give_up "missing library $file"
  done
  measure aligner TRUNK_LEVEL=aligner LAYOUT="$layout" SPEF="$spef" LIB_FILES="$libs" LEF_FILES="$lefs" \
    SDC_FILE=$root/flow/constraints/aligner_func.sdc TRUNK_FIGURES="$out/band_figures.txt"
  log=$out/aligner.log
fi

# report
report=$out/${level}_report.txt
{
  grep -E '^trunk report: ' "$log"
  grep -E '^table: ' "$log" | sed 's/^table: /  /'
  grep -E '^(PASS|FAIL) ' "$log"
} > "$report"
cat "$report"
passed=$(grep -c '^PASS ' "$log")
failed=$(grep -c '^FAIL ' "$log")
grep -qx "trunk report done: $passed passed, $failed failed" "$log" || give_up "the counts in $log do not add up"
echo "run time $((SECONDS - started)) s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
