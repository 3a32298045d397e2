#!/usr/bin/env bash
# ============================================================================
# ci.sh : continuous-integration steps and their tally
# ============================================================================
# Every step runs even when an earlier one failed, so that one landing shows
# all misses. The last line gives the tally, and the exit code is 1 on any
# failed step.
set -uo pipefail

cd "$(dirname "$0")/.."
mkdir -p build/ci
JOBS="${CI_JOBS:-8}"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name ($((SECONDS - start)) s)"
    tail -25 "$log" | sed 's/^/      /'
  fi
}

# A sign-off run passes when its verdict is PASS, OPEN or PARTIAL; FAIL and
# ERROR end it with a non-zero status.
signoff_run() {
  local config=$1 out=$2
  shift 2
  signoff run "$config" --out "$out" "$@"
}

# ---------------------------------------------------------------- macro views
step macro_views make macro-views

# ---------------------------------------------------------------- function
step signoff_partition_function \
  signoff_run signoff/pfe_partition.toml build/signoff/ci_partition --only lock,design,bench,coverage,mutants -j "$JOBS"
step signoff_engine_function \
  signoff_run signoff/pfe_engine.toml build/signoff/ci_engine --only lock,design,bench,coverage,mutants -j "$JOBS"

# ---------------------------------------------------------------- flow
step partition_flow       make ci-flow THREADS="$JOBS"
step partition_views      make partition-views THREADS=4
step engine_synthesis     make engine-synth THREADS="$JOBS"
step floorplan_partition  make check-floorplan-partition
step floorplan_selftest   make check-floorplan-selftest

# ---------------------------------------------------------------- constraints
step signoff_partition_early \
  signoff_run signoff/pfe_partition.toml build/signoff/ci_partition_early --early build/pfe_partition/3_1_place_gp.def -j "$JOBS"
step signoff_engine_early \
  signoff_run signoff/pfe_engine.toml build/signoff/ci_engine_early --early build/pfe_engine/1_synth.v -j "$JOBS"

# ---------------------------------------------------------------- release 1.1 ECO
# The patched copy of the tree, and the ECO configurations' function checks
# on it. The ECO layouts need the release layouts and run outside CI.
step eco_tree make eco-tree
step signoff_partition_eco_function \
  signoff_run signoff/pfe_partition_eco.toml build/signoff/ci_partition_eco --only lock,design,bench -j "$JOBS"
step signoff_engine_eco_function \
  signoff_run signoff/pfe_engine_eco.toml build/signoff/ci_engine_eco --only lock,design,bench -j "$JOBS"
step eco_mutants make eco-mutants THREADS=4

# ---------------------------------------------------------------- tally
if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
