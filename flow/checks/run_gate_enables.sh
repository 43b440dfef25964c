#!/bin/bash
# usage: run_gate_enables.sh band [RUN]
#        run_gate_enables.sh aligner RUN [BAND_RUN]
# RUN is a sign-off run folder (layout/final.odb, parasitics/CORNER.spef),
# or a flow database (.odb) or DEF, with a .spef of the same name if extracted
# GATE_SDC_EXTRA names constraints sourced after the level's own
check="gate enables"
source "$(dirname "$0")/common.sh"

# as tally, but a passing gate that synthesis inferred is only counted, since
# its bank's line in the table stands for it. A failing one is listed.
tally_gates() {
  grep -E "^gate enables: " "$1"
  grep -E '^table: ' "$1" | sed 's/^table: /  /'
  grep -E '^(PASS|FAIL) ' "$1" | grep -v '^PASS clockgate\$_[0-9]* '
  these_passed=$(grep -c '^PASS ' "$1")
  these_failed=$(grep -c '^FAIL ' "$1")
  grep -qx "gate enables done: $these_passed passed, $these_failed failed" "$1" || give_up "the counts in $1 do not add up"
  passed=$((passed + these_passed))
  failed=$((failed + these_failed))
}

[ $# -ge 1 ] && [ $# -le 3 ] || give_up "usage: $0 band [RUN] | aligner RUN [BAND_RUN]"
level=$1
case $level in
  band) band_run=${2:-$root/build/signoff/band-timing}; levels="band" ;;
  aligner) [ $# -ge 2 ] || give_up "the top needs a run"; run=$2; band_run=${3:-$root/build/signoff/band-timing}; levels="band aligner" ;;
  *) give_up "unknown level '$level'" ;;
esac

use_kit gates openroad
[ -z "${GATE_SDC_EXTRA:-}" ] || [ -s "$GATE_SDC_EXTRA" ] || give_up "missing constraints $GATE_SDC_EXTRA"
rm -f "$out"/*.log "$out"/*.paths
top_lefs

started=$SECONDS
for corner in slow_1p08V_125C fast_1p32V_m40C; do
  for part in $levels; do
    name=${part}_$corner
    if [ "$part" = band ]; then
      locate "$band_run" "$corner"
      [ "${layout##*.}" = odb ] || give_up "the partition is measured from a database, not $layout"
      libs=$cells/lib/sg13g2_stdcell_${corner}.lib
      [ -s "$libs" ] || give_up "missing library $libs"
    else
      locate "$run" "$corner"
      libraries "$corner" "$views/band_${corner%%_*}.lib"
    fi

    constraints "$part" func
    start=$SECONDS
    log=$out/$name.log
    GATE_LEVEL=$part CORNER=$corner LAYOUT=$layout SPEF=$spef LIB_FILES=$libs LEF_FILES=$lefs \
      SDC_FILE=$sdc GATE_PATHS=$out/$name.paths \
      timeout "${CHECK_TIMEOUT:-900}" openroad -no_init -exit "$checks/gate_enables.tcl" > "$log" 2>&1
    session_ended "$name" $? "$log" "gate enables done" '^\[(ERROR|WARNING STA-16(48|50)\])'
    tally_gates "$log"
    echo "$name run time $((SECONDS - start)) s"
  done
done

finish
