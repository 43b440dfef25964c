#!/usr/bin/env bash
set -euo pipefail
if (( $# < 6 )); then
  echo "usage: prove_top.sh TOP NETLIST SYNTH_DIR WORK_DIR LIBERTY_FILES RTL_FILES..." >&2
  exit 5
fi
top=$1 netlist=$2 synth=$3 work=$4 libraries=$5
shift 5
here=$(cd "$(dirname "$0")" && pwd)
job=$here/$top.yaml
for input in "$job" "$netlist" "$synth/stages" "$synth/hints" "$SLOW_LIB" $libraries; do
  [[ -e $input ]] || { echo "equivalence: $input is missing" >&2; exit 5; }
done

# eqcheck refuses paths through links and inputs in its own folder
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/out"
mkdir -p "$work/in" "$work/out"

# reference and netlist
# memories and partitions are boxes, read from their own Liberty; the rtl
# ties the scan outputs low, so they come off both sides
lib_args=(--lib "$SLOW_LIB")
lib_list="'$SLOW_LIB'"
for library in $libraries; do
  lib_args+=(--lib "$(realpath "$library")")
  lib_list+=", '$(realpath "$library")'"
done
gatesyn ref --top "$top" "${lib_args[@]}" --remove-port scan_out --findings "$work/in/reference.found" \
  -o "$work/in/reference.v" "$@" > "$work/out/reference.log" 2>&1 \
  || { tail -20 "$work/out/reference.log" >&2; exit 5; }
python3 "$here/drop_ports.py" "$netlist" "$work/in/netlist.v" "$top" scan_out
cp -r "$synth/stages" "$work/in/stages"
cp -r "$synth/hints" "$work/in/hints"
sed "s|@LIBERTY@|$lib_list|" "$job" > "$work/job.yaml"

# proof
# only exit 0 passes; 2 is no answer within the budget
cd "$work"
status=0
timeout 4000 eqcheck --config job.yaml > out/verdict.txt 2>&1 || status=$?
grep -h "Verdict" out/verdict.txt || tail -5 out/verdict.txt
echo "equivalence: exit $status"
exit $status
