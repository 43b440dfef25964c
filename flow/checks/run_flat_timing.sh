#!/bin/bash
# usage: run_flat_timing.sh TOP_RUN [BAND_RUN]
# TOP_RUN is the top's sign-off run folder (layout/final.v,
# parasitics/CORNER.spef), or a database (.odb) or DEF of the top, taken
# with the .v and .spef of the same name where the flow wrote them and with
# wires estimated from placement otherwise; BAND_RUN is the partition's
# sign-off run folder
check="flat timing"
source "$(dirname "$0")/common.sh"

[ $# -ge 1 ] && [ $# -le 2 ] || give_up "usage: $0 TOP_RUN [BAND_RUN]"
run=$1
band_run=${2:-$root/build/signoff/band-timing}

use_kit flat sta openroad

# the partition's bound on its capture fifo crossing, which the flat session
# repeats for every band
constraints band func
fifo_bound=$(sed -n 's/^set_max_delay \([0-9.]*\) -ignore_clock_latency -from \[get_clocks clk_b\].*/\1/p' "$sdc")
[ -n "$fifo_bound" ] || give_up "no capture fifo bound in $sdc"

# the top's chain port budgets in func, which the flat session counts from
# the top's own registers
constraints aligner func
chain=""
for port in scan_in scan_out; do
  for bound in min max; do
    value=$(sed -n "s/^set_[a-z]*put_delay {\*}\$outside -$bound \([0-9.]*\) \[get_ports $port\*\]\$/\1/p" "$sdc")
    [ -n "$value" ] || give_up "no $bound delay of $port in $sdc"
    chain="$chain $value"
  done
done
rm -f "$out"/*.log "$out"/*.paths "$out"/estimated_top.*

band_netlist=$band_run/layout/final.v
[ -s "$band_netlist" ] || give_up "missing partition netlist $band_netlist"

# top without extracted wires
started=$SECONDS
stem=${run%.*}
if [ -d "$run" ]; then
  top_netlist=$run/layout/final.v
  [ -s "$top_netlist" ] || give_up "missing top netlist $top_netlist"
  label=extracted
elif [ -s "$stem.v" ] && [ -s "$stem.spef" ]; then
  top_netlist=$stem.v
  top_spef=$stem.spef
  label="extracted by the flow"
else
  [ -s "$run" ] || give_up "missing top layout $run"
  case ${run##*.} in odb | def) ;; *) give_up "unknown top layout $run" ;; esac
  libraries slow_1p08V_125C "$views/band_slow.lib"
  top_lefs
  top_netlist=$out/estimated_top.v
  top_spef=$out/estimated_top.spef
  log=$out/estimate.log
  FLAT_STEP=estimate LAYOUT=$run LIB_FILES=$libs LEF_FILES=$lefs TOP_NETLIST=$top_netlist TOP_SPEF=$top_spef \
    timeout "${CHECK_TIMEOUT:-900}" openroad -no_init -exit "$checks/flat_timing.tcl" > "$log" 2>&1
  status=$?
  if [ $status -ne 0 ] || ! grep -q '^flat timing done: ' "$log" || [ ! -s "$top_netlist" ] || [ ! -s "$top_spef" ]; then
    grep -E '^(Error|\[ERROR)' "$log" | head -5
    give_up "estimating the top stopped with status $status (log $log)"
  fi
  label="estimated, pre-route"
  echo "top wires estimated from placement in $((SECONDS - started)) s"
fi

for mode in func shift; do
  for corner in slow_1p08V_125C fast_1p32V_m40C; do
    name=${mode}_$corner
    libraries "$corner"
    [ -d "$run" ] && top_spef=$run/parasitics/$corner.spef
    band_spef=$band_run/parasitics/$corner.spef
    for file in "$top_spef" "$band_spef"; do
      [ -s "$file" ] || give_up "missing parasitics $file"
    done

    constraints aligner "$mode"
    start=$SECONDS
    log=$out/$name.log
    FLAT_STEP=time MODE=$mode CORNER=$corner LIB_FILES=$libs SDC_FILE=$sdc FIFO_MAX_DELAY=$fifo_bound FLAT_CHAIN_BUDGETS="$chain" \
      TOP_NETLIST=$top_netlist TOP_SPEF=$top_spef BAND_NETLIST=$band_netlist BAND_SPEF=$band_spef \
      FLAT_LABEL="$label" FLAT_PATHS=$out/$name.paths \
      timeout "${CHECK_TIMEOUT:-1800}" sta -no_init -no_splash -exit "$checks/flat_timing.tcl" > "$log" 2>&1
    session_ended "$name" $? "$log" "flat timing done"
    # the flow's netlist leaves out the antenna diodes that its SPEF still
    # names, which costs only their pin capacitance; any other name that the
    # SPEF has and the netlist lacks fails
    diodes=$(grep -cE '^Warning 16(48|50): .* (net|instance) (ANTENNA|partition_diode)_[0-9]+(:A)? not found' "$log")
    strangers=$(grep -E '^Warning 16(48|50): ' "$log" | grep -vcE ' (net|instance) (ANTENNA|partition_diode)_[0-9]+(:A)? not found')
    grep -E '^flat timing: ' "$log"
    [ "$diodes" -eq 0 ] || echo "  $diodes SPEF entries name antenna diodes that the netlist leaves out"
    if [ "$strangers" -ne 0 ]; then
      echo "FAIL flat $mode $corner: $strangers SPEF entries name objects missing from the netlist (log $log)"
      failed=$((failed + 1))
    fi
    tally "$log" "" "flat timing done"
    echo "$name run time $((SECONDS - start)) s, paths in $out/$name.paths"
  done
done

finish
