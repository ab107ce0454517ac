#!/usr/bin/env bash
# usage: tests/eco/refusals.sh CASE FOLDER FLOW...
# CASE is unchanged, unknown_register, renamed_register, gated_leaves, full_chains, long_chain or
# moved_cell.
# FLOW is the Makefile's call of the flow for the top. The case runs the limit monitor's ECO on
# copies of the frozen top's database, the ECO's cell list and the register table in FOLDER,
# which is emptied first.
set -euo pipefail

case_name=$1
folder=$(realpath -m "$2")
shift 2
root=$(cd "$(dirname "$0")/../.." && pwd)
source_flow=$(realpath "$root/build/oic_top/flow")
frozen=$source_flow/results/asap7/oic_top/eco
released=$source_flow/results/asap7/oic_top/limit_monitor
eco_folder=$root/eco/limit_monitor
work=$folder/flow
log=$work/logs/asap7/oic_top/eco/limit_monitor.log
eco_results=$work/results/asap7/oic_top/limit_monitor

# damage and the refusal that it must end with
damage=()
failure=""
case $case_name in
  unchanged) ;;
  unknown_register)
    failure="the frozen top has no register u_egress.dac_corr[64]" ;;
  renamed_register)
    failure="the frozen top has no register u_egress.dac_correction[0]" ;;
  gated_leaves)
    damage=(DAMAGE_ROOT_CLOCK_GATE=clk_core)
    failure="no flop of the top sits on an ungated clk_core leaf" ;;
  full_chains)
    damage=(DAMAGE_FIRST_CHAIN_LENGTH=599 DAMAGE_CHAIN_LENGTH=600)
    failure="every chain of the top is full" ;;
  long_chain)
    damage=(DAMAGE_FIRST_CHAIN_LENGTH=650 DAMAGE_CHAIN_LENGTH=470)
    failure="chain FIRST holds 650 flops" ;;
  moved_cell)
    damage=(DAMAGE_OVERLAP=1)
    failure="1 frozen cells moved and 0 resized" ;;
  *)
    echo "FAIL eco refusal: unknown case $case_name"
    exit 1 ;;
esac

for place in "$root" "$source_flow"; do
  if [[ $place == "$folder" || $place == "$folder"/* || $folder == "$place"/* ]]; then
    echo "FAIL eco refusal $case_name: $folder overlaps $place"
    exit 1
  fi
done

# copies of the frozen top, the cell list and the script with its register table
rm -rf "$folder"
mkdir -p "$work/results/asap7/oic_top/eco" "$folder/eco"
for file in 6_final.odb 6_final.sdc 6_final.spef; do
  if ! cp "$frozen/$file" "$work/results/asap7/oic_top/eco/"; then
    echo "FAIL eco refusal $case_name: the frozen top has no $file"
    exit 1
  fi
done
if ! cp "$root/build/eco/cells/cells.tcl" "$eco_folder/eco.tcl" "$eco_folder/frozen_registers.txt" "$folder/eco/"; then
  echo "FAIL eco refusal $case_name: the ECO's cell list, script or register table is missing"
  exit 1
fi
cells=$folder/eco/cells.tcl
script=$eco_folder/eco.tcl

# A bus of the glue one bit wider than the frozen register, or a register table that names a
# register by another name. The table is read from the script's own folder, so that case runs a
# copy of the script.
changed=""
if [[ $case_name == unknown_register ]]; then
  sed -i 's/dac_corr_qn\[63\]/dac_corr_qn[64]/g' "$cells"
  changed=$(grep -c 'dac_corr_qn\[64\]' "$cells" || true)
  echo "damage: dac_corr_qn[64] in the cell list ${changed:-0} times"
fi
if [[ $case_name == renamed_register ]]; then
  sed -i 's/u_egress\.dac_corr$/u_egress.dac_correction/' "$folder/eco/frozen_registers.txt"
  changed=$(grep 'dac_correction' "$folder/eco/frozen_registers.txt" || true)
  echo "damage: register table reads $changed"
  script=$folder/eco/eco.tcl
fi
if [[ $case_name == *_register && ( -z $changed || $changed == 0 ) ]]; then
  echo "FAIL eco refusal $case_name: the damage found nothing to change"
  exit 1
fi
if ! cmp -s "$script" "$eco_folder/eco.tcl"; then
  echo "FAIL eco refusal $case_name: the script run is not the ECO's own"
  exit 1
fi

if [[ ${#damage[@]} -gt 0 ]]; then
  if ! "$@" WORK_HOME="$work" FLOW_VARIANT=eco run RUN_SCRIPT="$root/tests/eco/damage_top.tcl" \
       RUN_LOG_NAME_STEM=damage "${damage[@]}" > /dev/null; then
    echo "FAIL eco refusal $case_name: the damage script failed"
    exit 1
  fi
  if ! grep -h '^damage' "$work/logs/asap7/oic_top/eco/damage.log"; then
    echo "FAIL eco refusal $case_name: the damage script reported no change"
    exit 1
  fi
fi
first_chain=$(sed -n 's/^damage: chain \(scan_in\[[0-9]*\]\) to .*/\1/p' "$work/logs/asap7/oic_top/eco/damage.log" 2>/dev/null \
  | head -1 || true)
failure=${failure/FIRST/$first_chain}

# the ECO as the Makefile's stage runs it
start=$SECONDS
status=0
"$@" WORK_HOME="$work" FLOW_VARIANT=eco run RUN_SCRIPT="$script" RUN_LOG_NAME_STEM=limit_monitor \
  ECO_RESULTS_DIR="$eco_results" ECO_CELLS_FILE="$cells" > /dev/null || status=$?
echo "eco run: status $status after $((SECONDS - start)) s"
grep -h '^eco\|^Error' "$log" | grep -v ' um away, clock ' || true
joined=$(grep -c '^eco: .* on scan_in\[[0-9]*\] before .* um away, clock ' "$log" || true)
echo "eco run: $joined new flops joined a chain"
written=$(find "$eco_results" -type f \( -name '*.odb' -o -name '*.def' -o -name '*.v' -o -name '*.spef' \) 2>/dev/null || true)

if [[ -n $failure ]]; then
  if [[ $status == 0 ]]; then
    echo "FAIL eco refusal $case_name: the ECO went through"
    exit 1
  fi
  refusal=$(grep '^Error: ' "$log" | tail -1 || true)
  if [[ $refusal != *"eco: $failure" ]]; then
    echo "FAIL eco refusal $case_name: the ECO stopped without the refusal '$failure'"
    exit 1
  fi
  if [[ -n $written ]]; then
    echo "FAIL eco refusal $case_name: the ECO wrote" $written
    exit 1
  fi
  if grep -q '^eco: .* cells added' "$log"; then
    echo "FAIL eco refusal $case_name: the ECO went on to the route"
    exit 1
  fi
  if [[ $case_name == full_chains ]]; then
    on_first=$(grep -cF "on $first_chain before " "$log" || true)
    if [[ $joined != 1 || $on_first != 1 ]]; then
      echo "FAIL eco refusal $case_name: $joined new flops joined a chain, $on_first of them $first_chain, the one with a place"
      exit 1
    fi
  fi
  echo "PASS eco refusal $case_name: the ECO stops with its own message and writes nothing"
  exit 0
fi

# The unchanged inputs must pass every point of refusal, then finish as the Makefile's stage does.
flops=$(grep -c '\$_DFF' "$cells" || true)
if [[ $status != 0 || $joined != "$flops" ]] || ! grep -q '^eco: .* cells added' "$log"; then
  echo "FAIL eco refusal $case_name: the ECO ended with status $status, $joined of $flops new flops on a chain"
  exit 1
fi
"$@" WORK_HOME="$work" FLOW_VARIANT=limit_monitor do-6_final.sdc do-6_report > "$folder/final.log" 2>&1 || {
  tail -20 "$folder/final.log"
  echo "FAIL eco refusal $case_name: the final steps failed"
  exit 1
}
for file in 6_final.odb 6_final.def 6_final.v; do
  test -s "$eco_results/$file" || { echo "FAIL eco refusal $case_name: $file was not written"; exit 1; }
done
test -s "$released/6_final.def" || { echo "FAIL eco refusal $case_name: the released ECO has no 6_final.def"; exit 1; }
ours=$(sha256sum < "$eco_results/6_final.def" | cut -d' ' -f1)
theirs=$(sha256sum < "$released/6_final.def" | cut -d' ' -f1)
echo "eco run: DEF sha256 $ours, release $theirs"
if [[ $ours != "$theirs" ]]; then
  echo "FAIL eco refusal $case_name: the DEF differs from the released ECO's"
  exit 1
fi
echo "PASS eco refusal $case_name: the ECO goes through and gives the released DEF"
