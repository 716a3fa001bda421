#!/usr/bin/env bash
# Full sign-off: both levels rebuilt to GDS, sign-off on each level for both
# workloads, and the project's own checks on the final netlists.
set -uo pipefail
cd "$(dirname "$0")/.."

jobs=${THREADS:-8}
mkdir -p build/full
rm -f build/full/*.status

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "build/full/$name.log" 2>&1; then
    echo "pass $((SECONDS - start))" > "build/full/$name.status"
  else
    echo "FAIL $((SECONDS - start))" > "build/full/$name.status"
  fi
  echo "$name: $(cat "build/full/$name.status")"
}

# A sign-off run counts as passed only with SIGNOFF PASS. OPEN is recorded
# and fails here, since an open item is not signed off.
signoff_level() {
  local config=$1 workload=$2 out=$3
  shift 3
  signoff run "$config" -D workload="$workload" "$@" -j "$jobs" --out "$out" | tee "$out.verdict"
  tail -1 "$out.verdict" | grep -q '^SIGNOFF PASS'
}
export -f signoff_level
export jobs

# LAYOUT
step tile_layout make -s tile-final tile-eco tile-eco-views FLOW_CORES="$jobs"
step top_layout make -s top-final top-eco FLOW_CORES="$jobs"

# SIGN-OFF
step signoff_tile_virus signoff_level signoff/efpga_tile.toml virus build/signoff/efpga_tile-virus
step signoff_tile_shift signoff_level signoff/efpga_tile.toml shift build/signoff/efpga_tile-shift
step signoff_top_virus signoff_level signoff/efpga_top.toml virus build/signoff/efpga_top-virus
step signoff_top_shift signoff_level signoff/efpga_top.toml shift build/signoff/efpga_top-shift
# The top's gate simulation with the cut cells delayed, which stands in for
# the tool rows efpga_top:gatesim:* (signoff/efpga_top-gatesim.toml). With
# --only the verdict is SIGNOFF PARTIAL, so the step passes on the tool's
# own PASS line for the check.
signoff_check() {
  local config=$1 check=$2 out=$3
  signoff run "$config" --only "$check" -j "$jobs" --out "$out" | tee "$out.verdict"
  grep -q "^PASS  $check " "$out.verdict"
}
export -f signoff_check
step gatesim_top_delayed signoff_check signoff/efpga_top-gatesim.toml gatesim build/signoff/efpga_top-gatesim

# OWN CHECKS
results_tile=build/flow/efpga_tile/results/asap7/efpga_tile/eco
results_top=build/flow/efpga_top/results/asap7/efpga_top/eco
step four_state scripts/four_state.sh
step segments env SEGMENTS_DESIGN=$results_tile/6_final.odb SEGMENTS_SPEF=$results_tile/6_final.spef \
  SEGMENTS_CORNER=slow SEGMENTS_REPORT=build/full/segments_slow.rpt \
  openroad -no_splash -exit -threads 1 scripts/segments.tcl
step scan_tile env SCAN_CHECK_DESIGN=$results_tile/6_final.odb SCAN_CHECK_OUT=build/full/scan_tile.rpt \
  openroad -no_splash -exit -threads 1 scripts/scan_check.tcl
step scan_top bash -c "SCAN_CHECK_DESIGN=$results_top/6_final.odb SCAN_CHECK_OUT=build/full/scan_top.rpt \
  SCAN_CHECK_TILE_CHAINS=\"\$(awk '{print \$2}' build/full/scan_tile.rpt | tr '\n' ' ')\" \
  openroad -no_splash -exit -threads 1 scripts/scan_check.tcl"
step shift_top scripts/shift_sim.sh top build/full/scan_top.rpt $results_top/6_final.v $results_tile/6_final.v
step flat_timing make -s flat-timing
step physical_targets make -s physical-targets
step cluster_path make -s cluster-path

# SUMMARY
passed=0
failed=0
for status in build/full/*.status; do
  name=$(basename "$status" .status)
  if grep -q '^pass' "$status"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "failed: $name (build/full/$name.log)"
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
