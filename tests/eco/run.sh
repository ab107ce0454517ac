#!/usr/bin/env bash
# usage: tests/eco/run.sh damaged|unrepairable|short_route|no_parasitics FOLDER FLOW...
# FLOW is the Makefile's call of the flow for the tile. The case runs on a copy of the routed
# tile's database in FOLDER, which is emptied first.
set -euo pipefail

case_name=$1
folder=$(realpath -m "$2")
shift 2
root=$(cd "$(dirname "$0")/../.." && pwd)
source_flow=$(realpath "$root/build/oic_tile/flow")
work=$folder/flow
log=$work/logs/asap7/oic_tile/base/7_eco.log
eco_results=$work/results/asap7/oic_tile/eco

# damage, settings of the stage, and the failure that it must end with
damage=(DAMAGE_SETUP_PATHS=10 DAMAGE_HOLD_PATHS=8 DAMAGE_HOLD_UNCERTAINTY=25)
settings=()
failure=""
case $case_name in
  damaged) ;;
  unrepairable)
    damage=("DAMAGE_OUTPUT=lane_out_code[1] 800")
    failure="timing and limit violations remain" ;;
  short_route)
    settings=("DETAILED_ROUTE_ARGS=-droute_end_iter 0 -verbose 1")
    failure="routing and [0-9]* antenna violations remain" ;;
  no_parasitics)
    failure="6_final.spef is missing" ;;
  *)
    echo "FAIL eco case: unknown case $case_name"
    exit 1 ;;
esac

for place in "$root" "$source_flow"; do
  if [[ $place == "$folder" || $place == "$folder"/* || $folder == "$place"/* ]]; then
    echo "FAIL eco case $case_name: $folder overlaps $place"
    exit 1
  fi
done

# a copy of the routed tile, damaged
rm -rf "$folder"
mkdir -p "$work/results/asap7/oic_tile/base"
for file in 6_final.odb 6_final.sdc 6_final.spef; do
  if ! cp "$source_flow/results/asap7/oic_tile/base/$file" "$work/results/asap7/oic_tile/base/"; then
    echo "FAIL eco case $case_name: the routed tile has no $file"
    exit 1
  fi
done
damaged_sdc=$work/damaged.sdc
if ! cp "$root/build/oic_tile/synth/oic_tile.sdc" "$damaged_sdc"; then
  echo "FAIL eco case $case_name: the tile has no synthesized constraints"
  exit 1
fi
if ! "$@" WORK_HOME="$work" run RUN_SCRIPT="$root/tests/eco/damage.tcl" RUN_LOG_NAME_STEM=damage \
     DAMAGED_SDC="$damaged_sdc" "${damage[@]}" > /dev/null; then
  echo "FAIL eco case $case_name: the damage script failed"
  exit 1
fi
grep -h '^damage' "$work/logs/asap7/oic_tile/base/damage.log"
if [[ $case_name == no_parasitics ]]; then
  rm "$work/results/asap7/oic_tile/base/6_final.spef"
fi

# the stage on it
status=0
"$@" WORK_HOME="$work" run RUN_SCRIPT="$root/flow/scripts/eco.tcl" RUN_LOG_NAME_STEM=7_eco \
  ECO_RESULTS_DIR="$eco_results" LEVEL_SDC="$damaged_sdc" "${settings[@]}" > /dev/null || status=$?
grep -h '^eco\|Number of violations\|^Error' "$log" || true
if [[ $case_name != no_parasitics ]] && ! grep -q '^eco before.* [1-9][0-9]* failing' "$log"; then
  echo "FAIL eco case $case_name: the damage left nothing to repair"
  exit 1
fi

if [[ -n $failure ]]; then
  if [[ $status != 0 ]] && grep -q "eco: .*$failure" "$log" && [[ ! -e $eco_results/6_1_fill.odb ]]; then
    echo "PASS eco case $case_name: the stage fails and hands nothing on"
    exit 0
  fi
  echo "FAIL eco case $case_name: the stage ended with status $status"
  exit 1
fi

if [[ $status != 0 ]] || ! grep -q '^eco: .* cells added' "$log"; then
  echo "FAIL eco case $case_name: the stage ended with status $status or repaired nothing"
  exit 1
fi

# the flow's last steps on the repaired database
"$@" WORK_HOME="$work" FLOW_VARIANT=eco do-6_final.sdc do-6_report do-gds > "$folder/final.log" 2>&1 || {
  tail -20 "$folder/final.log"
  echo "FAIL eco case $case_name: the final steps failed"
  exit 1
}
grep -h '^worst slack\|^tns max\|violation count' "$work/reports/asap7/oic_tile/eco/6_finish.rpt"
for file in 6_final.odb 6_final.def 6_final.v 6_final.spef 6_final.sdc 6_final.gds; do
  test -s "$eco_results/$file" || { echo "FAIL eco case $case_name: $file was not written"; exit 1; }
done
echo "PASS eco case $case_name: repaired, routed again and finished"
