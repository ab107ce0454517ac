#!/usr/bin/env bash
# usage: tests/floorplan/run.sh ROWS FOLDER FLOW...
# FLOW is the Makefile's call of the flow for the top. The top's floorplan runs through macro
# placement in FOLDER, which is emptied first, with the tile's abstract made ROWS rows taller,
# and the placed check's macro item must pass on it. TILE_LEF and TOP_SYNTH name the abstract
# and the synthesis folder to start from, by default the build's own.
set -euo pipefail

rows=$1
folder=$(realpath -m "$2")
shift 2
root=$(cd "$(dirname "$0")/../.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
tile_lef=$(realpath "${TILE_LEF:-$root/build/oic_tile/views/oic_tile.lef}")
top_synth=$(realpath "${TOP_SYNTH:-$root/build/oic_top/synth}")
work=$folder/flow
results=$work/results/asap7/oic_top/base
logs=$work/logs/asap7/oic_top/base
views=$folder/views
name="floorplan with $rows rows added to the tile"

for place in "$root" "$(realpath -m "$root/build/oic_top")" "$(dirname "$tile_lef")" "$top_synth"; do
  if [[ $place == "$folder" || $place == "$folder"/* || $folder == "$place"/* ]]; then
    echo "FAIL $name: $folder overlaps $place"
    exit 1
  fi
done

# the taller abstract beside the tile's timing views, and the synthesized top
rm -rf "$folder"
mkdir -p "$views" "$results"
python3 "$root/tests/floorplan/taller_tile.py" "$tile_lef" "$rows" > "$views/oic_tile.lef"
size=$(awk '$1 == "SIZE" { print $2 " x " $4 " um"; exit }' "$views/oic_tile.lef")
name="floorplan with a tile of $size ($rows rows added)"
for corner in ss ff; do
  if ! cp "$(dirname "$tile_lef")/oic_tile_$corner.lib" "$views/"; then
    echo "FAIL $name: the tile has no $corner view"
    exit 1
  fi
done
cp "$top_synth/oic_top.v" "$results/1_2_yosys.v"
cp "$top_synth/oic_top.sdc" "$results/1_2_yosys.sdc"

# synthesis result, outline, pins and macros
flow=("$@" WORK_HOME="$work" TILE_VIEWS="$views" SYNTH_NETLIST_FILES="$top_synth/oic_top.v" SDC_FILE="$top_synth/oic_top.sdc")
if ! "${flow[@]}" do-1_synth > "$folder/flow.log" 2>&1 ||
   ! "${flow[@]}" do-2_1_floorplan do-2_2_floorplan_macro >> "$folder/flow.log" 2>&1; then
  tail -20 "$folder/flow.log"
  echo "FAIL $name: the floorplan stopped"
  exit 1
fi
grep -h '^Top cell area' "$logs/2_1_floorplan.log" || true
grep -h 'u_lane[04]}' "$results/2_2_floorplan_macro.tcl" || true

# the placed check's macro item on the macros' floorplan
if ! "${flow[@]}" run RUN_SCRIPT="$flow_home/scripts/write_def.tcl" RUN_LOG_NAME_STEM=macro_def \
     ODB_FILE="$results/2_2_floorplan_macro.odb" DEF_FILE="$results/2_2_floorplan_macro.def" > /dev/null 2>&1; then
  echo "FAIL $name: no DEF of the macros' floorplan"
  exit 1
fi
lefs=("$flow_home/platforms/asap7/lef/asap7_tech_1x_201209.lef" "$flow_home"/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef
      "$flow_home/platforms/asap7/lef/fakeram_256x128.lef" "$flow_home/platforms/asap7/lef/fakeregfile_64x64.lef"
      "$views/oic_tile.lef")
PLACED_DEF=$results/2_2_floorplan_macro.def PLACED_LEFS="${lefs[*]}" PLACED_CONFIG=$root/flow/oic_top/config.mk \
  "${PLACED_CHECK_EXE:-openroad}" -exit -no_init -no_splash -threads 1 "$root/scripts/check_placed.tcl" \
  > "$logs/check_macros.log" 2>&1 || true
item=$(sed -n '1,/^oic_top: macros:/p' "$logs/check_macros.log" | grep -E '^oic_top: (FAIL|macros:)' || true)
echo "$item"
if grep -q '^oic_top: macros: 19 checked, legal$' <<< "$item"; then
  echo "PASS $name"
  exit 0
fi
echo "FAIL $name"
exit 1
