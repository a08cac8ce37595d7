#!/bin/bash
# usage: tests/layout/broken.sh [--db FILE] [--spef FILE] [--lef FILE] [--floorplan FILE] [--estimate] [--work DIR]
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=build/reflection_profiler
db=$build/6_1_eco.odb
spef=$build/6_1_eco.spef
lef=$build/views/reflection_profiler.lef
floorplan=$build/2_1_floorplan.odb
estimate=0
work=build/layout_broken
while [ $# -gt 0 ]; do
  case $1 in
    --db) db=$2; shift 2 ;;
    --spef) spef=$2; shift 2 ;;
    --lef) lef=$2; shift 2 ;;
    --floorplan) floorplan=$2; shift 2 ;;
    --estimate) estimate=1; spef=; shift ;;
    --work) work=$2; shift 2 ;;
    *) echo "usage: $0 [--db FILE] [--spef FILE] [--lef FILE] [--floorplan FILE] [--estimate] [--work DIR]"; exit 2 ;;
  esac
done

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
export BUILD_DIR=${BUILD_DIR:-$build}
for file in "$db" "$lef" "$floorplan" ${spef:+"$spef"}; do
  [ -f "$file" ] || { echo "layout broken FAIL: $file not found"; exit 1; }
done
rm -rf "$work"
mkdir -p "$work"
failed=0

layout_check() {
  local log=$1 check_db=$2 check_lef=$3 check_floorplan=$4
  CHECK_DB=$check_db CHECK_LEF=$check_lef CHECK_FLOORPLAN_DB=$check_floorplan \
    openroad -exit -no_init -threads 1 scripts/check_layout.tcl > "$log" 2>&1
}

clock_check() {
  local log=$1 check_db=$2 check_spef=$3 check_estimate=$4
  CHECK_DB=$check_db CHECK_SPEF=$check_spef CHECK_ESTIMATE=$check_estimate \
    openroad -exit -no_init -threads 4 scripts/check_clocks.tcl > "$log" 2>&1
}

damage() {
  local kind=$1 input=$2
  DAMAGE=$kind DAMAGE_IN=$input DAMAGE_OUT=$work/$kind.odb \
    openroad -exit -no_init -threads 1 tests/layout/damage.tcl > "$work/$kind.damage.log" 2>&1 \
    || { tail -5 "$work/$kind.damage.log"; echo "layout broken FAIL: damage $kind not made"; exit 1; }
  grep "^damaged:" "$work/$kind.damage.log"
}

# The damaged copy must fail, on each named figure, where the clean input
# passes it. A figure that the clean input already fails proves nothing.
expect() {
  local label=$1 log=$2 clean=$3 status=$4
  shift 4
  local name missing=() inconclusive=()
  for name in "$@"; do
    grep -q "^FAIL $name " "$log" || missing+=("$name")
    if grep -q "^FAIL $name " "$clean"; then inconclusive+=("$name"); fi
  done
  if [ "$status" -eq 0 ]; then
    echo "layout broken FAIL: $label passed, see $log"
    failed=1
  elif [ ${#missing[@]} -gt 0 ]; then
    echo "layout broken FAIL: $label did not fail ${missing[*]}, see $log"
    failed=1
  elif [ ${#inconclusive[@]} -gt 0 ]; then
    echo "layout broken FAIL: $label, the clean input already fails ${inconclusive[*]}"
    failed=1
  else
    grep "^FAIL" "$log" | sed "s/^/  $label: /"
    echo "layout broken PASS: $label"
  fi
}

run() {
  set +e
  "$@"
  echo $?
  set -e
}

# clean input
status=$(run layout_check "$work/clean_layout.log" "$db" "$lef" "$floorplan")
echo "clean layout check exit $status"
status=$(run clock_check "$work/clean_clocks.log" "$db" "$spef" "$estimate")
echo "clean clock check exit $status"

# database damages
for kind in slvt pins outline tracks; do
  damage $kind "$db"
done
status=$(run layout_check "$work/slvt.log" "$work/slvt.odb" "$lef" "$floorplan")
expect "SLVT swap" "$work/slvt.log" "$work/clean_layout.log" "$status" slvt_share_pct
status=$(run layout_check "$work/pins.log" "$work/pins.odb" "$lef" "$floorplan")
expect "pin moved and pins swapped" "$work/pins.log" "$work/clean_layout.log" "$status" pins_west pin_order_west
status=$(run layout_check "$work/outline.log" "$work/outline.odb" "$lef" "$floorplan")
expect "wider die" "$work/outline.log" "$work/clean_layout.log" "$status" \
  outline_height_over_width die_width_in_m7_groups
status=$(run layout_check "$work/tracks.log" "$work/tracks.odb" "$lef" "$floorplan")
expect "M7 shapes on reserved tracks" "$work/tracks.log" "$work/clean_layout.log" "$status" \
  reserved_tracks_signal_wires reserved_tracks_vias reserved_tracks_special_wires reserved_tracks_obstructions
if ! grep -q "^FAIL reserved_tracks_signal_wires 2 " "$work/tracks.log"; then
  echo "layout broken FAIL: the M7 patch on a reserved track was not found, see $work/tracks.log"
  failed=1
fi

damage utilization "$floorplan"
status=$(run layout_check "$work/utilization.log" "$db" "$lef" "$work/utilization.odb")
expect "narrower floorplan core" "$work/utilization.log" "$work/clean_layout.log" "$status" starting_utilization_pct

# abstract damages
read -r lef_width lef_height < <(awk '/^  SIZE /{print $2, $4; exit}' "$lef")
awk -v width="$lef_width" -v height="$lef_height" '
  { print }
  /LAYER M7/ && !done {
    centre = 0.016 + 0.192 * int(width / 2 / 0.192)
    printf "      RECT %.3f %.3f %.3f %.3f ;\n", centre - 0.016, height / 2, centre + 0.016, height / 2 + 1
    done = 1
  }' "$lef" > "$work/lef_obstruction.lef"
sed 's/ DESIGNRULEWIDTH [0-9.]*//' "$lef" > "$work/lef_rule_width.lef"
awk '/^  SIZE /{ printf "  SIZE %.3f BY %s ;\n", $2 + 0.064, $4; next } { print }' "$lef" > "$work/lef_width.lef"
echo "damaged: abstract copies with an M7 obstruction on a reserved track, without the design-rule width, one M7 pitch wider"

status=$(run layout_check "$work/lef_obstruction.log" "$db" "$work/lef_obstruction.lef" "$floorplan")
expect "abstract obstruction on a reserved track" "$work/lef_obstruction.log" "$work/clean_layout.log" "$status" \
  lef_reserved_tracks_R0 lef_reserved_tracks_MY
status=$(run layout_check "$work/lef_rule_width.log" "$db" "$work/lef_rule_width.lef" "$floorplan")
expect "abstract M7 without design-rule width" "$work/lef_rule_width.log" "$work/clean_layout.log" "$status" \
  lef_reserved_tracks_R0
status=$(run layout_check "$work/lef_width.log" "$db" "$work/lef_width.lef" "$floorplan")
expect "abstract one pitch wider" "$work/lef_width.log" "$work/clean_layout.log" "$status" \
  lef_width_in_m7_groups lef_reserved_tracks_MY

# clock damages
damage lane_clock "$db"
status=$(run clock_check "$work/lane_clock.log" "$work/lane_clock.odb" "$spef" "$estimate")
expect "delayed lane capture register" "$work/lane_clock.log" "$work/clean_clocks.log" "$status" \
  lane_clk0_capture_spread_ps
damage core_clock "$db"
status=$(run clock_check "$work/core_clock.log" "$work/core_clock.odb" "$spef" "$estimate")
expect "delayed macro clock pin" "$work/core_clock.log" "$work/clean_clocks.log" "$status" "[^ ]*_schedule_miss_ps"

status=$(run clock_check "$work/spef_missing.log" "$db" "$work/missing.spef" 0)
expect "missing SPEF" "$work/spef_missing.log" "$work/clean_clocks.log" "$status" parasitics
status=$(run clock_check "$work/spef_unset.log" "$db" "" 0)
expect "no SPEF given" "$work/spef_unset.log" "$work/clean_clocks.log" "$status" parasitics

if [ "$failed" -ne 0 ]; then
  echo "layout broken FAIL"
  exit 1
fi
echo "layout broken PASS: every damaged input fails its check"
