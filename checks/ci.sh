#!/usr/bin/env bash
# ============================================================================
# ci.sh : continuous-integration steps and their tally
# ============================================================================
# Every step runs even when an earlier one failed, so that one landing shows
# all misses. The steps run in three lanes side by side, each lane in order:
# the partition's function checks, the engine's, and the flow. The last line
# gives the tally, and the exit code is 1 on any failed step.
set -uo pipefail

cd "$(dirname "$0")/.."
rm -rf build/ci
mkdir -p build/ci
JOBS="${CI_JOBS:-8}"
LANE_JOBS="${CI_LANE_JOBS:-5}"

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    echo "PASS  $name ($((SECONDS - start)) s)" > "build/ci/$name.result"
  else
    {
      echo "FAIL  $name ($((SECONDS - start)) s)"
      tail -25 "$log" | sed 's/^/      /'
    } > "build/ci/$name.result"
  fi
}

# A sign-off run passes when its verdict is PASS, OPEN or PARTIAL; FAIL and
# ERROR end it with a non-zero status.
signoff_run() {
  local config=$1 out=$2
  shift 2
  signoff run "$config" --out "$out" "$@"
}

# ---------------------------------------------------------------- lanes
# The macro views and the patched tree come first, because the lanes read
# them.
partition_lane() {
  step signoff_partition_function \
    signoff_run signoff/pfe_partition.toml build/signoff/ci_partition --only lock,design,bench,coverage,mutants -j "$LANE_JOBS"
  step cause_mutants make cause-mutants THREADS=4
  step signoff_partition_eco_function \
    signoff_run signoff/pfe_partition_eco.toml build/signoff/ci_partition_eco --only lock,design,bench -j "$LANE_JOBS"
}

# The release 2.1 ECO's configurations read the patched tree, which the
# first step builds.
engine_lane() {
  step signoff_engine_function \
    signoff_run signoff/pfe_engine.toml build/signoff/ci_engine --only lock,design,bench,coverage,mutants -j "$LANE_JOBS"
  step signoff_engine_eco_function \
    signoff_run signoff/pfe_engine_eco.toml build/signoff/ci_engine_eco --only lock,design,bench -j "$LANE_JOBS"
  step eco_mutants make eco-mutants THREADS=4
}

flow_lane() {
  step partition_flow       make ci-flow THREADS="$JOBS"
  step partition_views      make partition-views THREADS=4
  step engine_synthesis     make engine-synth THREADS="$JOBS"
  step floorplan_partition  make check-floorplan-partition
  step floorplan_selftest   make check-floorplan-selftest
  step signoff_partition_early \
    signoff_run signoff/pfe_partition.toml build/signoff/ci_partition_early --early build/pfe_partition/3_1_place_gp.def -j "$JOBS"
  step signoff_engine_early \
    signoff_run signoff/pfe_engine.toml build/signoff/ci_engine_early --early build/pfe_engine/1_synth.v -j "$JOBS"
}

STEPS=(macro_views eco_tree signoff_partition_function signoff_engine_function cause_mutants
       signoff_partition_eco_function signoff_engine_eco_function eco_mutants partition_flow
       partition_views engine_synthesis floorplan_partition floorplan_selftest signoff_partition_early
       signoff_engine_early)

step macro_views make macro-views
step eco_tree make eco-tree
partition_lane &
engine_lane &
flow_lane &
wait

# ---------------------------------------------------------------- tally
passed=0
failed=0
failures=()
for name in "${STEPS[@]}"; do
  if [ ! -f "build/ci/$name.result" ]; then
    echo "FAIL  $name (no result)"
    failed=$((failed + 1))
    failures+=("$name")
    continue
  fi
  cat "build/ci/$name.result"
  if grep -q '^PASS' "build/ci/$name.result"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
  fi
done
if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
