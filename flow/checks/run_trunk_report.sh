#!/bin/bash
# usage: run_trunk_report.sh band [RUN]
#        run_trunk_report.sh aligner RUN [BAND_RUN]
# RUN is a sign-off run folder (layout/final.odb, parasitics/CORNER.spef),
# or a flow database (.odb) or DEF, with a .spef of the same name if extracted
check="trunk report"
source "$(dirname "$0")/common.sh"

[ $# -ge 1 ] && [ $# -le 3 ] || give_up "usage: $0 band [RUN] | aligner RUN [BAND_RUN]"
level=$1
case $level in
  band) run=${2:-$root/build/signoff/band-timing}; band_run=$run ;;
  aligner) [ $# -ge 2 ] || give_up "the top needs a run"; run=$2; band_run=${3:-$root/build/signoff/band-timing} ;;
  *) give_up "unknown level '$level'" ;;
esac

use_kit trunk openroad
constraints band func
band_sdc=$sdc
constraints aligner func
top_sdc=$sdc
corner=slow_1p08V_125C

# one session
measure() {
  local name=$1
  shift
  start=$SECONDS
  env "$@" CORNER=$corner timeout "${CHECK_TIMEOUT:-900}" \
    openroad -no_init -exit "$checks/trunk_report.tcl" > "$out/$name.log" 2>&1
  status=$?
  echo "$name: $((SECONDS - start)) s" >> "$out/times"
  session_ended "$name" $status "$out/$name.log" "trunk report done"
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
locate "$band_run" "$corner"
[ "${layout##*.}" = odb ] || give_up "the partition is measured from a database, not $layout"
libs=$cells/lib/sg13g2_stdcell_${corner}.lib
[ -s "$libs" ] || give_up "missing library $libs"
measure band TRUNK_LEVEL=band LAYOUT="$layout" SPEF="$spef" LIB_FILES="$libs" \
  SDC_FILE=$band_sdc TRUNK_FIGURES="$out/band_figures.txt"
[ -s "$out/band_figures.txt" ] || give_up "the partition run wrote no figures"
log=$out/band.log

# top, with the partition's figures added to its pin arrivals
if [ "$level" = aligner ]; then
  locate "$run" "$corner"
  libraries "$corner" "$views/band_slow.lib"
  top_lefs
  measure aligner TRUNK_LEVEL=aligner LAYOUT="$layout" SPEF="$spef" LIB_FILES="$libs" LEF_FILES="$lefs" \
    SDC_FILE=$top_sdc TRUNK_FIGURES="$out/band_figures.txt"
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
these_passed=$(grep -c '^PASS ' "$log")
these_failed=$(grep -c '^FAIL ' "$log")
grep -qx "trunk report done: $these_passed passed, $these_failed failed" "$log" || give_up "the counts in $log do not add up"
passed=$these_passed
failed=$these_failed
finish
