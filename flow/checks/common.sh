# sourced by the run_*.sh checks, which set check (the name in their
# failure lines) first
set -u -o pipefail

checks=$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)
root=$(cd "$checks/../.." && pwd)
srams="RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist"
passed=0
failed=0

give_up() {
  echo "FAIL $check: $1"
  echo "$passed passed, $((failed + 1)) failed"
  exit 2
}

# kit, tools and the output folder
# a check's logs go to MEASURES_DIR/NAME, by default under build/measures
use_kit() {
  local name=$1
  shift
  export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
  export PLATFORM_DIR=$FLOW_HOME/platforms/ihp-sg13g2
  [ -n "${PDK_ROOT:-}" ] || give_up "PDK_ROOT is not set"
  local tool
  for tool in "$@"; do
    command -v "$tool" > /dev/null || give_up "$tool not found"
  done
  cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell
  memories=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
  views=${BAND_VIEWS:-$root/build/band/views}
  out=${MEASURES_DIR:-$root/build/measures}/$name
  mkdir -p "$out"
}

# layout and parasitics of a run at one corner: a sign-off run folder
# (layout/final.odb, parasitics/CORNER.spef), or a flow database or DEF with
# a .spef of the same name if extracted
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

# constraints of a level and mode; GRADE=150 takes the 150 MHz grade's
constraints() {
  sdc=$root/flow/constraints/${1}_${2}${GRADE:+_$GRADE}.sdc
  [ -s "$sdc" ] || give_up "missing constraints $sdc"
}

# abstracts of the top: kit, partition and memories
top_lefs() {
  lefs="$PLATFORM_DIR/lef/sg13g2_tech.lef $PLATFORM_DIR/lef/sg13g2_stdcell.lef $views/band.lef"
  local sram
  for sram in $srams; do
    lefs="$lefs $memories/lef/$sram.lef"
  done
}

# cells, any further views and the memories at a corner (slow_1p08V_125C)
# the memories have no -40 C view, so their -55 C one stands in
libraries() {
  local corner=$1
  shift
  libs="$cells/lib/sg13g2_stdcell_$corner.lib"
  local sram file
  for file in "$@"; do
    libs="$libs $file"
  done
  for sram in $srams; do
    libs="$libs $memories/lib/${sram}_${corner/m40C/m55C}.lib"
  done
  for file in $libs; do
    [ -s "$file" ] || give_up "missing library $file"
  done
}

# a session that ended, wrote its last line and printed no line that the
# check forbids
# arguments: name, status, log, the last line's start, forbidden lines
session_ended() {
  if [ "$2" -ne 0 ] || ! grep -q "^$4: " "$3" || { [ -n "${5:-}" ] && grep -qE "$5" "$3"; }; then
    grep -E '^(Error|\[ERROR)' "$3" | head -5
    give_up "$1 stopped with status $2 (log $3)"
  fi
}

# a session's summary, verdicts and counts, added to the totals
# arguments: log, the summary lines' start (none if empty), the last line's start
tally() {
  [ -z "$2" ] || grep -E "^$2: " "$1"
  grep -E '^table: ' "$1" | sed 's/^table: /  /'
  grep -E '^(PASS|FAIL) ' "$1"
  these_passed=$(grep -c '^PASS ' "$1")
  these_failed=$(grep -c '^FAIL ' "$1")
  grep -qx "$3: $these_passed passed, $these_failed failed" "$1" || give_up "the counts in $1 do not add up"
  passed=$((passed + these_passed))
  failed=$((failed + these_failed))
}

finish() {
  echo "run time $((SECONDS - started)) s"
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
}
