#!/usr/bin/env bash
# ============================================================================
# cause_mutants.sh : hand-written RTL mutants against the engine bench
# ============================================================================
#
# cause_mutants.sh -out DIR -rtl "RTL..." -bench "BENCH..." -runs "TEST..." PATCH...
#
# SIM_RUN holds the simulator command with its options and SIM_TOP the
# option that names the top module. Each PATCH is a hand-written mutant of
# the error cause or of the IDCODE version, a unified diff of one RTL file,
# applied with -p1 to a fresh copy of the RTL.
set -uo pipefail

out=""
rtl=""
bench=""
runs=""
while [ $# -gt 0 ]; do
  case $1 in
    -out)   out=$2; shift 2 ;;
    -rtl)   rtl=$2; shift 2 ;;
    -bench) bench=$2; shift 2 ;;
    -runs)  runs=$2; shift 2 ;;
    -*)     echo "FAIL  cause_mutants: unknown option $1"; exit 1 ;;
    *)      break ;;
  esac
done
patches=("$@")
if [ -z "$out" ] || [ -z "$rtl" ] || [ -z "$bench" ] || [ -z "$runs" ] || [ -z "${SIM_RUN:-}" ] || [ -z "${SIM_TOP:-}" ]; then
  echo "FAIL  cause_mutants: -out, -rtl, -bench, -runs, SIM_RUN and SIM_TOP are required"
  exit 1
fi
if [ ${#patches[@]} -eq 0 ]; then
  echo "FAIL  cause_mutants: no mutant given"
  exit 1
fi
mkdir -p "$out"

# ---------------------------------------------------------------- bench runs
# run_bench DIR TEST: 0 when the run ends in BENCH PASS, 1 when the bench
# fails or hangs, 2 when the bench never started (a build error).
run_bench() {
  local dir=$1 test=$2
  local log=$dir/$test.log
  timeout 900 $SIM_RUN -f "$dir/files.f" $SIM_TOP pfe_engine_tb +test="$test" > "$log" 2>&1
  local status=$?
  if ! grep -q "^test $test, core_clk" "$log"; then
    return 2
  fi
  if [ $status -eq 0 ] && [ "$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)" = "BENCH PASS" ] \
     && ! grep -q 'BENCH FAIL' "$log"; then
    return 0
  fi
  return 1
}

# prepare DIR [PATCH]: a copy of the RTL with the patch applied, and its file list
prepare() {
  local dir=$1 patch=${2:-}
  rm -rf "$dir" && mkdir -p "$dir"
  for file in $rtl; do
    mkdir -p "$dir/$(dirname "$file")"
    cp "$file" "$dir/$file"
  done
  if [ -n "$patch" ]; then
    local targets
    targets=$(grep -c '^+++ ' "$patch")
    if [ "$targets" -ne 1 ]; then
      echo "FAIL  mutant $(basename "$patch" .patch): the patch edits $targets files, not one"
      return 1
    fi
    if ! patch -s -p1 -d "$dir" < "$patch" > "$dir/patch.log" 2>&1; then
      echo "FAIL  mutant $(basename "$patch" .patch): the patch does not apply"
      cat "$dir/patch.log"
      return 1
    fi
  fi
  {
    for file in $rtl; do echo "$dir/$file"; done
    for file in $bench; do echo "$file"; done
  } > "$dir/files.f"
}

# ---------------------------------------------------------------- unmutated design
status=0
prepare "$out/reference" || exit 1
for test in $runs; do
  run_bench "$out/reference" "$test"
  case $? in
    0) ;;
    2) echo "FAIL  reference: the $test run did not start, see $out/reference/$test.log"; exit 1 ;;
    *) echo "FAIL  reference: the $test run fails on the unmutated design, see $out/reference/$test.log"; exit 1 ;;
  esac
done
echo "PASS  reference: $runs"

# ---------------------------------------------------------------- mutants
killed=0
for patch in "${patches[@]}"; do
  name=$(basename "$patch" .patch)
  dir=$out/$name
  if [ ! -f "$patch" ]; then
    echo "FAIL  mutant $name: no such patch"
    status=1
    continue
  fi
  prepare "$dir" "$patch" || { status=1; continue; }

  killers=()
  broken=0
  for test in $runs; do
    run_bench "$dir" "$test"
    case $? in
      0) ;;
      1) killers+=("$test") ;;
      *) broken=1 ;;
    esac
  done

  if [ $broken -eq 1 ]; then
    echo "FAIL  mutant $name: a run did not start, see $dir"
    status=1
  elif [ ${#killers[@]} -eq 0 ]; then
    echo "FAIL  mutant $name survived every run"
    status=1
  else
    echo "PASS  mutant $name killed by ${killers[*]}"
    killed=$((killed + 1))
  fi
done

echo "cause_mutants: $killed of ${#patches[@]} killed"
exit $status
