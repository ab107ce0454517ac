#!/usr/bin/env bash
# every step runs, each failure is counted, and the closing line gives both counts
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/ci
rm -rf "$log_dir"
mkdir -p "$log_dir"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local started=$SECONDS
  if "$@" > "$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed ($((SECONDS - started)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED ($((SECONDS - started)) s), last lines of $log_dir/$name.log:"
    tail -25 "$log_dir/$name.log" | sed 's/^/    /'
  fi
}

# A step in the background keeps its verdict in a file, which the end of the script counts.
background_step() {
  local name=$1
  shift
  (
    started=$SECONDS
    if "$@" > "$log_dir/$name.log" 2>&1; then
      echo "passed $((SECONDS - started))" > "$log_dir/$name.status"
    else
      echo "failed $((SECONDS - started))" > "$log_dir/$name.status"
    fi
  ) &
  background_names+=("$name")
}
background_names=()

collect_background() {
  wait
  local name verdict seconds
  for name in "${background_names[@]}"; do
    read -r verdict seconds < "$log_dir/$name.status" || verdict=missing
    if [[ $verdict == passed ]]; then
      passed=$((passed + 1))
      echo "ci: $name passed ($seconds s, in the background)"
    else
      failed=$((failed + 1))
      failures+=("$name")
      echo "ci: $name FAILED (in the background), last lines of $log_dir/$name.log:"
      tail -25 "$log_dir/$name.log" | sed 's/^/    /'
    fi
  done
}

# a partial run gives PARTIAL at best, which exits 0 like OPEN
signoff_step() {
  local config=$1
  local out=$2
  shift 2
  signoff run "$config" -j 4 --out "$out" "$@"
}

# model, register map, limit monitor proofs and the checks' own tests
# The pin order table is checked against the placed top below, since CI builds no hand-off,
# tests/eco belongs to make test-eco, which needs a routed tile, and the locked bench's test, which
# builds three benches, runs in the background.
step model_tests python3 -m pytest -q tests --ignore=tests/eco --ignore=tests/test_locked_bench.py \
  --deselect tests/test_handoff.py::test_interface_table_matches_pin_order

# Function at both levels, with coverage and mutants. They need only the sources, so they run
# beside the layout steps to keep CI near 20 minutes.
background_step signoff_top_function signoff_step signoff/oic_top.toml build/ci/signoff_top --only lock,design,bench,coverage,mutants
background_step signoff_tile_function signoff_step signoff/oic_tile.toml build/ci/signoff_tile --only lock,design,bench,coverage,mutants

# the locked testbench on the RTL and on copies with a wrong coefficient read
background_step locked_bench make test-locked-bench

# synthesis and placement of both levels
step layout_placed make place-tile views-tile place-top

# the placed design against the floorplan and scan targets
step floorplan_check make check-floorplan

# the interface document's pin order against the placed top's pins
pin_order() {
  python3 scripts/pin_order.py --def build/oic_top/flow/results/asap7/oic_top/base/3_place.def \
    --out "$log_dir/oic_top_pins.csv" &&
    HANDOFF_PIN_ORDER="$log_dir/oic_top_pins.csv" python3 -m pytest -q tests/test_handoff.py -k interface_table
}
step pin_order pin_order

# the placed tile's netlist against the RTL
step equivalence_tile make eq-oic_tile-placed

# constraints, exceptions and taps of each level before routing
step early_tile signoff_step signoff/oic_tile.toml build/ci/early_tile --early build/oic_tile/flow/results/asap7/oic_tile/base/3_place.def
step early_top signoff_step signoff/oic_top.toml build/ci/early_top --early build/oic_top/flow/results/asap7/oic_top/base/3_place.def

collect_background

if ((failed > 0)); then
  echo "ci: failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
((failed == 0))
