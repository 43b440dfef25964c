#!/bin/bash
# usage: run_spare_check.sh LEVEL DEF
# the top's partition abstract is BAND_VIEWS/band.lef, and SPARE_SHOWN sets how
# many problems each item lists (25); after a metal-only fix SPARE_EDITS names
# its edit lists in order and SPARE_WIRING the stage's wiring.txt
check="spare check"
source "$(dirname "$0")/common.sh"

[ $# -eq 2 ] || give_up "usage: $0 LEVEL DEF"
level=$1
def=$2
plan=$root/flow/spare/$level.json
[ -s "$plan" ] || give_up "no spare plan for level '$level'"
[ -s "$def" ] || give_up "missing layout $def"

use_kit spare python3
lefs="$PLATFORM_DIR/lef/sg13g2_tech.lef $PLATFORM_DIR/lef/sg13g2_stdcell.lef"
[ "$level" = aligner ] && top_lefs
arguments=()
for lef in $lefs; do
  [ -s "$lef" ] || give_up "missing abstract $lef"
  arguments+=(--lef "$lef")
done

# fix
for edits in ${SPARE_EDITS:-}; do
  [ -s "$edits" ] || give_up "missing edit list $edits"
  arguments+=(--edits "$edits")
done
if [ -n "${SPARE_WIRING:-}" ]; then
  [ -n "${SPARE_EDITS:-}" ] || give_up "SPARE_WIRING is set without SPARE_EDITS"
  [ -s "$SPARE_WIRING" ] || give_up "missing wiring file $SPARE_WIRING"
  arguments+=(--wiring "$SPARE_WIRING")
fi

started=$SECONDS
report=$out/spare_check_$level.txt
timeout "${CHECK_TIMEOUT:-600}" python3 "$checks/spare_check.py" --def "$def" "${arguments[@]}" --plan "$plan" \
  --shown "${SPARE_SHOWN:-25}" > "$report" 2>&1
status=$?
cat "$report"
echo "run time $((SECONDS - started)) s, report in $report"

# only the check's own verdict counts; a crash or a time-out is no pass
case $status in
  0 | 1) exit $status ;;
  *) give_up "the check stopped with status $status" ;;
esac
