#!/usr/bin/env bash
# ============================================================================
# scan_locate.sh : stuck-cell location over a list of injected cells
# ============================================================================
#
# scan_locate.sh -out DIR -faults "FAULT..." -files "MODEL_OR_NETLIST..."
#                ?-period NS? ?-patterns N? ?-jobs N? ?-selftest?
#                -- BENCH_OPTION...
#
# SIM_RUN holds the simulator command with its options and SIM_TOP the
# option that names the top module. Each FAULT is CHAIN:POSITION or
# CHAIN:PART:INDEX and runs stuck at 0 and at 1.
set -uo pipefail

out=""
faults=""
files=""
period=10
patterns=32
jobs=1
selftest=0
while [ $# -gt 0 ]; do
  case $1 in
    -out)      out=$2; shift 2 ;;
    -faults)   faults=$2; shift 2 ;;
    -files)    files=$2; shift 2 ;;
    -period)   period=$2; shift 2 ;;
    -patterns) patterns=$2; shift 2 ;;
    -jobs)     jobs=$2; shift 2 ;;
    -selftest) selftest=1; shift ;;
    --)        shift; break ;;
    *)         echo "FAIL  scan_locate: unknown option $1"; exit 1 ;;
  esac
done
bench=("$@")
if [ -z "$out" ] || [ -z "$faults" ] || [ -z "$files" ] || [ -z "${SIM_RUN:-}" ] || [ -z "${SIM_TOP:-}" ]; then
  echo "FAIL  scan_locate: -out, -faults, -files, SIM_RUN and SIM_TOP are required"
  exit 1
fi

passed=0
failed=0
tally() {
  if [ "$1" -eq 0 ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
}

# sim_files DIR
sim_files() {
  printf '%s\n' $files tests/scan/scan_tb.sv "+incdir+$1" > "$1/files.f"
}

# ---------------------------------------------------------------- simulation queue
# Each worker takes every jobs-th run of the queue and is pinned to one CPU
# of those this script may use. An unpinned single-thread run of the engine
# was seen to run about fifty times slower than a pinned one.
cpus=()
for range in $(sed -n 's/^Cpus_allowed_list:\s*//p' /proc/self/status | tr , ' '); do
  cpus+=($(seq "${range%-*}" "${range#*-}"))
done
queue=()

# simulate DIR TRACE PLUSARG...: queued; the trace's .status file will hold
# the exit code.
simulate() {
  local dir=$1 trace=$2
  shift 2
  queue+=("$dir $trace $*")
}

# run_queue: every queued run, jobs at a time
run_queue() {
  local worker index dir trace plusargs
  for ((worker = 0; worker < jobs; worker++)); do
    (
      for ((index = worker; index < ${#queue[@]}; index += jobs)); do
        read -r dir trace plusargs <<< "${queue[index]}"
        taskset -c "${cpus[worker % ${#cpus[@]}]}" \
          $SIM_RUN -f "$dir/files.f" $SIM_TOP scan_tb +shift_period_ns="$period" +trace="$trace" $plusargs \
          > "${trace%.txt}.log" 2>&1
        echo $? > "${trace%.txt}.status"
      done
    ) &
  done
  wait
  queue=()
}

# simulated TRACE: the run ended with exit 0
simulated() {
  if [ "$(cat "${1%.txt}.status" 2>/dev/null)" != 0 ]; then
    echo "FAIL  simulation failed, see ${1%.txt}.log"
    tail -5 "${1%.txt}.log" | sed 's/^/      /'
    return 1
  fi
}

# ---------------------------------------------------------------- benches
mkdir -p "$out/reference"
tclsh tests/scan/scan_bench.tcl -out "$out/reference" "${bench[@]}" -patterns "$patterns" \
  > "$out/reference/bench.log" 2>&1 || { cat "$out/reference/bench.log"; exit 1; }
sim_files "$out/reference"

runs=()
for fault in $faults; do
  for value in 0 1; do
    run=$out/${fault//:/_}_stuck_at_$value
    mkdir -p "$run"
    echo "$fault stuck at $value" > "$run/case.txt"
    if tclsh tests/scan/scan_bench.tcl -out "$run" "${bench[@]}" -patterns "$patterns" \
         -fault "$fault:$value" > "$run/bench.log" 2>&1; then
      sim_files "$run"
    fi
    runs+=("$run")
  done
done

# ---------------------------------------------------------------- flush of each faulty netlist
for run in "${runs[@]}"; do
  if [ -s "$run/fault.args" ]; then
    simulate "$run" "$run/flush.txt"
  fi
done
run_queue

# The flush must fail on the injected chain alone, and its constant names
# the diagnosis load.
references=()
for run in "${runs[@]}"; do
  {
    [ -s "$run/fault.args" ] || { echo "FAIL  $(tail -1 "$run/bench.log")"; continue; }
    simulated "$run/flush.txt" || continue
    tclsh tests/scan/scan_check.tcl -map "$run/chain_map.txt" -trace "$run/flush.txt" \
      -period "$period" -diagnosis "$run/diagnosis.args" || continue
    reference=$(sed 's/.*chain=\([0-9]*\).*fill=\([01]\).*/chain_\1_fill_\2/' "$run/diagnosis.args")
    echo "$out/reference/$reference.txt" > "$run/reference.path"
    if [[ " ${references[*]} " != *" $reference "* ]]; then
      references+=("$reference")
    fi
  } > "$run/flush_check.txt" 2>&1
done

# ---------------------------------------------------------------- diagnosis captures
# One fault-free run serves every fault with the same diagnosis load.
for reference in "${references[@]}"; do
  chain=${reference#chain_}; chain=${chain%%_*}
  simulate "$out/reference" "$out/reference/$reference.txt" \
    +diagnose_chain="$chain" +diagnose_fill="${reference##*_}"
done
for run in "${runs[@]}"; do
  if [ -s "$run/diagnosis.args" ]; then
    simulate "$run" "$run/diagnosis.txt" $(cat "$run/diagnosis.args")
  fi
done
run_queue

# ---------------------------------------------------------------- location
first_run=""
for run in "${runs[@]}"; do
  echo "---- $(cat "$run/case.txt")"
  sed -n 's/^scan_bench: fault at /      injected at /p' "$run/bench.log"
  cat "$run/flush_check.txt"
  if [ ! -s "$run/reference.path" ] || grep -q '^FAIL' "$run/flush_check.txt"; then
    tally 1
    continue
  fi
  reference=$(cat "$run/reference.path")
  if ! simulated "$reference" || ! simulated "$run/diagnosis.txt"; then
    tally 1
    continue
  fi
  tclsh tests/scan/scan_check.tcl -map "$run/chain_map.txt" -trace "$run/diagnosis.txt" \
    -reference "$reference" -fault "$(cat "$run/fault.args")" | tee "$run/result.txt"
  status=${PIPESTATUS[0]}
  tally "$status"
  if [ "$status" -eq 0 ] && [ -z "$first_run" ]; then
    first_run=$run
  fi
done

# ---------------------------------------------------------------- bad inputs
# The check must refuse the first located run when its reference is the
# faulty trace itself, and when the injected cell is said to lie on the
# next chain.
# bad_input WHAT REFERENCE FAULT
bad_input() {
  local log=$out/bad_input.log status
  tclsh tests/scan/scan_check.tcl -map "$first_run/chain_map.txt" -trace "$first_run/diagnosis.txt" \
    -reference "$2" -fault "$3" > "$log" 2>&1
  status=$?
  if [ "$status" -eq 1 ] && grep -q '^FAIL' "$log"; then
    echo "PASS  bad input, $1, refused: $(grep '^FAIL' "$log" | head -1 | cut -c7-)"
    tally 0
  else
    echo "FAIL  bad input, $1, not refused (exit $status)"
    tally 1
  fi
}

if [ "$selftest" -eq 1 ]; then
  echo "---- bad inputs"
  if [ -z "$first_run" ]; then
    echo "FAIL  no located run to take bad inputs from"
    tally 1
  else
    injected=$(cat "$first_run/fault.args")
    last_chain=$(grep -v '^#' "$first_run/chain_map.txt" | cut -d' ' -f1 | sort -n | tail -1)
    IFS=: read -r chain position value <<< "$injected"
    bad_input "reference from the faulty run" "$first_run/diagnosis.txt" "$injected"
    bad_input "wrong chain" "$(cat "$first_run/reference.path")" \
      "$(( (chain + 1) % (last_chain + 1) )):$position:$value"
  fi
fi

echo "scan_locate: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
