#!/bin/bash
# usage: run_sram_hold.sh RUN
# RUN is the top's sign-off run folder (layout/final.odb,
# parasitics/CORNER.spef), or a flow database (.odb) or DEF, with a .spef of
# the same name if extracted
check="sram hold"
source "$(dirname "$0")/common.sh"

[ $# -eq 1 ] || give_up "usage: $0 RUN"
run=$1

use_kit sram openroad
constraints aligner func
rm -f "$out"/*.log "$out"/*.pins
top_lefs

started=$SECONDS
for corner in slow_1p08V_125C fast_1p32V_m40C; do
  locate "$run" "$corner"
  libraries "$corner" "$views/band_${corner%%_*}.lib"

  start=$SECONDS
  log=$out/$corner.log
  CORNER=$corner LAYOUT=$layout SPEF=$spef LIB_FILES=$libs LEF_FILES=$lefs \
    SDC_FILE=$sdc SRAM_PINS=$out/$corner.pins \
    timeout "${CHECK_TIMEOUT:-900}" openroad -no_init -exit "$checks/sram_hold.tcl" > "$log" 2>&1
  session_ended "$corner" $? "$log" "sram hold done" '^\[(ERROR|WARNING STA-16(48|50)\])'
  tally "$log" "sram hold" "sram hold done"
  echo "$corner run time $((SECONDS - start)) s, every pin in $out/$corner.pins"
done

finish
