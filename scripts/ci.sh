#!/usr/bin/env bash
# Continuous integration: sign-off groups on the sources of both levels, the
# tile's flow through placement with its early constraint run and floorplan
# check, and the top's synthesis with its early constraint run.
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
rm -f build/ci/*.status

# One step: its output goes to build/ci/NAME.log and its verdict to NAME.status.
step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "build/ci/$name.log" 2>&1; then
    echo "pass $((SECONDS - start))" > "build/ci/$name.status"
  else
    echo "FAIL $((SECONDS - start))" > "build/ci/$name.status"
  fi
  echo "$name: $(cat "build/ci/$name.status")"
}

# A sign-off run passes when it exits 0 with a PASS, OPEN or PARTIAL verdict.
signoff_run() {
  local out=$1
  shift
  signoff run "$@" --out "$out" | tee "$out.verdict"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] && tail -1 "$out.verdict" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

# A chain stops at its first failing step, and the steps after it fail.
chain() {
  local failed=0
  while [ $# -gt 0 ]; do
    local name=$1 command=$2
    shift 2
    if [ $failed -eq 1 ]; then
      echo "FAIL 0 (an earlier step failed)" > "build/ci/$name.status"
      echo "$name: not run, an earlier step failed"
      continue
    fi
    step "$name" bash -c "$command" || true
    grep -q '^pass' "build/ci/$name.status" || failed=1
  done
}

export -f step signoff_run

# SOURCES
step vectors make -s vectors-check
step four_state scripts/four_state.sh

# The sign-off groups run the bench too, but only the project's own build has the configuration
# monitor, which the flat timing's exception in the functional mode rests on.
step configuration_monitor make -s bench

# The flop bank changed after the freeze for timing; its proof against the freeze's, and its bad input.
step flop_bank_equivalence scripts/flop_bank_equiv.sh
step flop_bank_equivalence_case make -s flop-bank-equiv-case
step configuration_monitor_case make -s configuration-monitor-case
# The ring run's read with a full FIFO, and its bad input: a ring node that takes read-status for a command.
step ring_read_case make -s ring-read-case

# The top starts from the views of the placed tile, since CI does not route.
placed_tile=build/flow/efpga_tile/results/asap7/efpga_tile/base/3_place.odb
placed_views=build/flow/efpga_tile/results/asap7/efpga_tile/base

# The three chains share the machine: five cores each for the sign-off
# groups and four threads for the flow.
chain sources_top "signoff_run build/ci/sources_top signoff/efpga_top.toml --only lock,design,bench,coverage,mutants -j 5" &
chain sources_tile "signoff_run build/ci/sources_tile signoff/efpga_tile.toml --only lock,design,bench,coverage,mutants -j 5" &
chain \
  tile_place "make -s tile-place FLOW_CORES=4" \
  tile_floorplan_check "make -s check-floorplan-tile" \
  tile_early "signoff_run build/ci/early_tile signoff/efpga_tile.toml --early $placed_tile -j 4" \
  tile_scan "SCAN_CHECK_DESIGN=$placed_tile SCAN_CHECK_OUT=build/ci/scan_tile.rpt openroad -no_splash -exit -threads 1 scripts/scan_check.tcl" \
  tile_abstract "make -s tile-abstract FLOW_CORES=4" \
  top_synth "make -s top-synth FLOW_CORES=4 TILE_VIEWS=$placed_views TILE_GDS=" \
  top_early "signoff_run build/ci/early_top signoff/efpga_top.toml --early build/flow/efpga_top/results/asap7/efpga_top/base/1_2_yosys.v -D tile_views=$placed_views -j 4" &
wait

# SUMMARY
passed=0
failed=0
for status in build/ci/*.status; do
  name=$(basename "$status" .status)
  if grep -q '^pass' "$status"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "failed: $name (build/ci/$name.log)"
    tail -5 "build/ci/$name.log"
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
