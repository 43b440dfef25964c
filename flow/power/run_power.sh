#!/usr/bin/env bash
# usage: flow/power/run_power.sh
# takes its inputs from the POWER_* variables that flow/power/power.mk sets
set -uo pipefail
cd "$(dirname "$0")/../.."

fail() {
  echo "FAIL power $1"
  exit 1
}

level=$POWER_LEVEL
case=$POWER_CASE
out=$POWER_OUT
here=flow/power
mkdir -p "$out" || fail "cannot make $out"
rm -f "$out"/*.tsv "$out"/*.json "$out"/*.txt "$out"/*.saif

for tool in sta python3; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT not set"

# inputs of the level
case $level in
  band)
    netlist=$POWER_BAND_NETLIST
    spef=$POWER_BAND_SPEF
    sdc=$POWER_BAND_SDC
    libraries="$POWER_STDCELL_LIB"
    ;;
  aligner)
    netlist=$POWER_ALIGNER_NETLIST
    spef=$POWER_ALIGNER_SPEF
    sdc=$POWER_ALIGNER_SDC
    libraries="$POWER_STDCELL_LIB $POWER_SRAM_LIBS $POWER_BAND_LIB"
    ;;
  *) fail "unknown level $level" ;;
esac
for file in $netlist $spef $sdc $libraries $POWER_BAND_NETLIST $POWER_BAND_SPEF $POWER_BAND_SDC \
  $POWER_CELL_MODELS $here/$level.regions $here/band.regions; do
  [ -s "$file" ] || fail "missing input $file"
done
if [ "$level" = aligner ]; then
  for file in $POWER_SRAM_MODELS; do
    [ -s "$file" ] || fail "missing input $file"
  done
fi

# sources of the run
export ACTIVITY_INCLUDE=$POWER_SOURCES/tb
list=$out/files.f
printf '%s\n' $POWER_CELL_MODELS > "$list"
if [ "$level" = aligner ]; then
  printf '%s\n' $POWER_SRAM_MODELS $POWER_BAND_NETLIST "$netlist" >> "$list"
else
  echo "$netlist" >> "$list"
fi
if [ "$case" = full ]; then
  bench=${level}_tb
  tops=($bench)
  plusargs=(+test=workload +period_ns=$POWER_PERIOD_NS)
  sources=("$POWER_SOURCES/model/bsa_model_pkg.sv" "$POWER_SOURCES/tb/${level}_tb_pkg.sv" "$POWER_SOURCES/tb/${level}_tb.sv")
  done_line="BENCH PASS"
else
  [ "$level" = aligner ] || fail "case $case runs on the top's activity harness only"
  bench=aligner_activity
  tops=($bench)
  plusargs=(+case=$case +period_ns=$POWER_PERIOD_NS)
  sources=($POWER_HARNESS_FILES)
  [ ${#sources[@]} -gt 0 ] || fail "no activity harness in tb/activity"
  done_line="ACTIVITY DONE case=$case"
fi
for file in "${sources[@]}"; do
  [ -s "$file" ] || fail "missing source $file"
done
printf '%s\n' "${sources[@]}" >> "$list"
if [ "$level" = aligner ]; then
  python3 $here/preload.py "$netlist" $bench.dut "$out/preload.sv" || fail "no memory preload"
  echo "$out/preload.sv" >> "$list"
  tops+=(power_preload)
fi

# activity
saif=$out/activity.saif
log=$out/simulation.log
$POWER_NETLIST_ACTIVITY "$list" $bench.dut "$saif" "$log" "${tops[@]}" -- "${plusargs[@]}" || exit 1
grep -qx "$done_line" "$log" || fail "the run did not end with '$done_line', see $log"
window_from=0
if [ "$case" != full ]; then
  window_from=$(sed -n 's/^FIGURE window_from_ns \([0-9.]*\)$/\1/p' "$log" | tail -n 1)
  window_to=$(sed -n 's/^FIGURE window_to_ns \([0-9.]*\)$/\1/p' "$log" | tail -n 1)
  [ -n "$window_from" ] && [ -n "$window_to" ] || fail "the harness gave no window, see $log"
  # a window that starts late takes a second run, counted from its start
  if awk -v from="$window_from" 'BEGIN { exit !(from > 0) }'; then
    ACTIVITY_FROM_NS=$window_from $POWER_NETLIST_ACTIVITY "$list" $bench.dut "$saif" "$log" "${tops[@]}" -- "${plusargs[@]}" || exit 1
    grep -qx "$done_line" "$log" || fail "the second run did not end with '$done_line', see $log"
  fi
fi

# power of the level
sta_run() {
  local folder=$1 name=$2 scope=$3
  mkdir -p "$folder"
  POWER_OUT=$folder POWER_NETLIST=$4 POWER_SPEF=$5 POWER_SDC=$6 POWER_LIBS="$7" POWER_TOP=$name \
    POWER_SAIF=$saif POWER_SCOPE=$scope POWER_MACROS="$POWER_MACROS" \
    timeout 1200 sta -no_init -no_splash -exit $here/power.tcl > "$folder/timer.log" 2>&1
  local code=$?
  [ $code = 0 ] && grep -qx "power done" "$folder/timer.log" || fail "the timer stopped with $code, see $folder/timer.log"
  # the flow's netlist leaves out the antenna diodes that the SPEF still names
  local strangers
  strangers=$(grep -E '^Warning 16(48|50): ' "$folder/timer.log" | grep -vcE ' (net|instance) (ANTENNA|partition_diode|input_diode)_[0-9]+(:A)? not found')
  [ "$strangers" = 0 ] || fail "$strangers SPEF entries name objects missing from the netlist, see $folder/timer.log"
  grep '^power: ' "$folder/timer.log"
}
sta_run "$out" $level $bench/dut "$netlist" "$spef" "$sdc" "$libraries"

# partitions in the top's run
if [ "$level" = aligner ]; then
  for instance in $(sed -n 's/^\s*band \+\(\S\+\) *(.*/\1/p' "$netlist"); do
    sta_run "$out/$instance" band $bench/dut/$instance "$POWER_BAND_NETLIST" "$POWER_BAND_SPEF" "$POWER_BAND_SDC" "$POWER_STDCELL_LIB"
  done
fi

# window
duration=$(sed -n 's/^power: window \([0-9.]*\) ns.*/\1/p' "$out/timer.log")
if [ "$case" != full ]; then
  awk -v d="$duration" -v a="$window_from" -v b="$window_to" 'BEGIN { exit !((d - (b - a)) ^ 2 < 1) }' \
    || fail "the activity spans $duration ns, the harness's window $window_from to $window_to ns"
else
  window_to=$duration
fi

# header of the report
annotated=$(sed -n 's/^power: annotated \([0-9]*\) of \([0-9]*\) pins$/\1 \2/p' "$out/timer.log")
[ -n "$annotated" ] || fail "no annotation count in $out/timer.log"
voltage=$(sed -n 's/^\s*nom_voltage\s*:\s*\([0-9.]*\)\s*;.*/\1/p' $POWER_STDCELL_LIB | head -n 1)
temperature=$(sed -n 's/^\s*nom_temperature\s*:\s*\([0-9.-]*\)\s*;.*/\1/p' $POWER_STDCELL_LIB | head -n 1)
[ -n "$voltage" ] || fail "no nominal voltage in $POWER_STDCELL_LIB"
commit=$(git rev-parse --short HEAD)
changed=$(git status --porcelain -- flow/power tools/netlist_activity.sh | wc -l)
[ "$changed" = 0 ] || commit="$commit with $changed changed power scripts"
{
  echo "power of $level, release $POWER_RELEASE, case $case"
  echo "run: commit $commit, make power-report POWER_LEVEL=$level POWER_RELEASE=$POWER_RELEASE POWER_CASE=$case"
  echo "operating point: typical, $voltage V, $temperature C"
  for library in $libraries; do echo "Liberty: $library"; done
  echo "netlist: $netlist"
  echo "parasitics: $spef"
  echo "constraints: $sdc (clocks propagated, drivers and loads as given)"
  echo "activity: $bench $(echo ${plusargs[@]}), zero delay, window $window_from to $window_to ns, $(echo $annotated | awk '{ print $1 " of " $2 }') pins"
} > "$out/header.txt"

# report
report=(python3 $here/power_report.py "$out" --regions $here/$level.regions --level $level --case $case
  --voltage "$voltage" --header "$out/header.txt")
if [ "$level" = aligner ]; then
  partition=$POWER_PARTITION_RESULT
  [ "$case" = full ] || partition=$out
  [ -e "$partition" ] || fail "missing partition result $partition"
  report+=(--partition band --partition-result "$partition")
fi
for instance in $(ls -d "$out"/u_band* 2> /dev/null); do
  python3 $here/power_report.py "$instance" --regions $here/band.regions --level band --case $case \
    --voltage "$voltage" > "$instance/report.txt" || fail "no report of $instance, see $instance/report.txt"
done
if [ "$case" = full ]; then
  [ -s "$POWER_SIGNOFF" ] || fail "missing sign-off report $POWER_SIGNOFF"
  # a whole run counts each partition at its own run's power, which its power
  # notes give; the top's own part is what remains
  partitions=$(ls -d "$out"/u_band* 2> /dev/null | wc -l)
  expected=$(python3 -c "
import json, re, sys
report = json.load(open(sys.argv[1]))
figure = report['figures']['power_mw']
notes = report.get('checks', {}).get('power', {}).get('notes', [])
counted = [float(m.group(1)) for note in notes for m in [re.search(r'counts with the ([0-9.]+) mW of its own run', note)] if m]
print(figure - int(sys.argv[2]) * counted[0] if counted else figure)" "$POWER_SIGNOFF" "$partitions") \
    || fail "no power_mw in $POWER_SIGNOFF"
  report+=(--expected-mw "$expected" --expected-from "$POWER_SIGNOFF")
fi
"${report[@]}"
