#!/usr/bin/env bash
set -euo pipefail
if (( $# < 5 )); then
  echo "usage: prove.sh TOP NETLIST SYNTH_DIR WORK_DIR RTL_FILES..." >&2
  exit 5
fi
top=$1 netlist=$2 synth=$3 work=$4
shift 4
here=$(cd "$(dirname "$0")" && pwd)
job=$here/$top.yaml
for input in "$job" "$netlist" "$synth/stages" "$synth/hints" "$SLOW_LIB"; do
  [[ -e $input ]] || { echo "equivalence: $input is missing" >&2; exit 5; }
done

# eqcheck refuses paths through links and inputs in its own folder
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/out"
mkdir -p "$work/in" "$work/out"

# reference and netlist
# the rtl ties the scan outputs low, so they come off both sides
gatesyn ref --top "$top" --lib "$SLOW_LIB" --remove-port scan_out --findings "$work/in/reference.found" \
  -o "$work/in/reference.v" "$@" > "$work/out/reference.log" 2>&1
python3 "$here/drop_ports.py" "$netlist" "$work/in/netlist.v" "$top" scan_out
cp -r "$synth/stages" "$work/in/stages"
cp -r "$synth/hints" "$work/in/hints"
sed "s|@LIBERTY@|$SLOW_LIB|" "$job" > "$work/job.yaml"

# keys that the hints ask of the job, such as the model of inferred clock gates
needs=$(sed -n 's/^# the job needs //p' "$synth/hints/hints.lec")
if [[ -n $needs ]]; then
  [[ $needs =~ ^[a-z_]+:\ [a-z_]+(,\ [a-z_]+:\ [a-z_]+)*$ ]] || { echo "equivalence: cannot read the hints' needs: $needs" >&2; exit 5; }
  tr ',' '\n' <<< "$needs" | sed 's/^ *//' >> "$work/job.yaml"
  echo "equivalence: job keys from the hints: $needs"
fi

# proof
cd "$work"
status=0
timeout 1500 eqcheck --config job.yaml > out/verdict.txt 2>&1 || status=$?
grep -h "Verdict" out/verdict.txt || tail -5 out/verdict.txt

# spare flops take part in no compare point, since with scan_en at 0 their
# outputs reach only the next flop's scan input; they are named here, as
# the job cannot take unread: spare on registers reset through their data
if [[ -n ${EQUIV_SPARES:-} ]]; then
  grep -oE "^ *sg13g2_sdfrbpq_1 +[\\]?(${EQUIV_SPARES})[^ ]*" in/netlist.v | awk '{print $2}' > out/spare_flops.txt || true
  [[ -s out/spare_flops.txt ]] || { echo "equivalence: no spare flop matches ${EQUIV_SPARES}" >&2; exit 5; }
  echo "equivalence: $(wc -l < out/spare_flops.txt) spare flops read by no compare point: $(tr '\n' ' ' < out/spare_flops.txt)"
  python3 -c "import json; print('equivalence:', '; '.join(json.load(open('out/report.json'))['assumes']))"
fi
exit $status
