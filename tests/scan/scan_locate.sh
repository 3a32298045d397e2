#!/usr/bin/env bash
# ============================================================================
# scan_locate.sh : stuck-cell location over a list of injected cells
# ============================================================================
#
# scan_locate.sh -out DIR -faults "FAULT..." -files "MODEL_OR_NETLIST..."
#                ?-period NS? ?-patterns N? ?-jobs N? ?-selftest?
#                ?-resolve-patterns N -resolve-captures N?
#                ?-distinguish-captures "K..." -distinguish-seconds S? ?-walk-captures N?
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
resolve_patterns=128
resolve_captures=16
distinguish_captures="1 2 4 8"
distinguish_seconds=300
walk_captures=800
while [ $# -gt 0 ]; do
  case $1 in
    -out)      out=$2; shift 2 ;;
    -faults)   faults=$2; shift 2 ;;
    -files)    files=$2; shift 2 ;;
    -period)   period=$2; shift 2 ;;
    -patterns) patterns=$2; shift 2 ;;
    -jobs)     jobs=$2; shift 2 ;;
    -selftest) selftest=1; shift ;;
    -resolve-patterns) resolve_patterns=$2; shift 2 ;;
    -resolve-captures) resolve_captures=$2; shift 2 ;;
    -distinguish-captures) distinguish_captures=$2; shift 2 ;;
    -distinguish-seconds)  distinguish_seconds=$2; shift 2 ;;
    -walk-captures)        walk_captures=$2; shift 2 ;;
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
# A run that the bounds place only within a range goes on to the candidates.
first_run=""
ranged=()
for run in "${runs[@]}"; do
  {
    echo "---- $(cat "$run/case.txt")"
    sed -n 's/^scan_bench: fault at /      injected at /p' "$run/bench.log"
    cat "$run/flush_check.txt"
  } > "$run/location.txt"
  if [ ! -s "$run/reference.path" ] || grep -q '^FAIL' "$run/flush_check.txt"; then
    echo 1 > "$run/location.status"
    continue
  fi
  reference=$(cat "$run/reference.path")
  if ! simulated "$reference" >> "$run/location.txt" || ! simulated "$run/diagnosis.txt" >> "$run/location.txt"; then
    echo 1 > "$run/location.status"
    continue
  fi
  rm -f "$run/range.txt"
  tclsh tests/scan/scan_check.tcl -map "$run/chain_map.txt" -trace "$run/diagnosis.txt" \
    -reference "$reference" -fault "$(cat "$run/fault.args")" -range "$run/range.txt" >> "$run/location.txt"
  status=$?
  echo $status > "$run/location.status"
  if [ "$status" -eq 2 ] && [ -s "$run/range.txt" ]; then
    ranged+=("$run")
  elif [ "$status" -eq 0 ] && [ -z "$first_run" ]; then
    first_run=$run
  fi
done

# ---------------------------------------------------------------- candidates
# For a range, the faulty netlist runs longer diagnosis loads with several
# capture cycles each, and so does one bench for each cell of the range with
# the stuck cell put there. These runs keep the macro models. The runs are
# compared bit for bit.
resolve_args="+patterns=$resolve_patterns +captures=$resolve_captures"
for run in "${ranged[@]}"; do
  read -r chain low high level last < "$run/range.txt"
  observed=$run/observed
  mkdir -p "$observed"
  if tclsh tests/scan/scan_bench.tcl -out "$observed" "${bench[@]}" -patterns "$patterns" \
       -macro-outputs modelled -fault "$(cat "$run/fault.args")" > "$observed/bench.log" 2>&1; then
    sim_files "$observed"
    simulate "$observed" "$run/resolve.txt" $(cat "$run/diagnosis.args") $resolve_args
  fi
  for ((position = low; position <= high; position++)); do
    candidate=$run/candidate_$position
    mkdir -p "$candidate"
    if tclsh tests/scan/scan_bench.tcl -out "$candidate" "${bench[@]}" -patterns "$patterns" \
         -macro-outputs modelled -fault "$chain:$position:$(( level ^ ((last - position) % 2) ))" > "$candidate/bench.log" 2>&1; then
      sim_files "$candidate"
      simulate "$candidate" "$candidate/trace.txt" $(cat "$run/diagnosis.args") $resolve_args
    fi
  done
done
run_queue

first_resolved=""
for run in "${ranged[@]}"; do
  read -r chain low high level last < "$run/range.txt"
  status=0
  candidates=()
  simulated "$run/resolve.txt" >> "$run/location.txt" || status=1
  for ((position = low; position <= high; position++)); do
    simulated "$run/candidate_$position/trace.txt" >> "$run/location.txt" || status=1
    candidates+=("$position:$run/candidate_$position/trace.txt")
  done
  if [ "$status" -eq 0 ]; then
    echo "      $resolve_patterns loads of $resolve_captures captures, $(( high - low + 1 )) candidates" >> "$run/location.txt"
    tclsh tests/scan/scan_check.tcl -map "$run/chain_map.txt" -trace "$run/resolve.txt" \
      -candidates "${candidates[*]}" -fault "$(cat "$run/fault.args")" -staying "$run/staying.txt" \
      >> "$run/location.txt"
    status=$?
  fi
  echo "$status" > "$run/location.status"
  echo "${candidates[*]}" > "$run/candidates.txt"
  if [ "$status" -eq 0 ] && [ -z "$first_resolved" ]; then
    first_resolved=$run
  fi
done

# ---------------------------------------------------------------- distinguishing loads
# Where several candidates still stay, a SAT solver looks for one load with
# a few capture cycles whose unloads differ for each two neighbouring
# candidates, with the macro outputs unknown (tests/scan/scan_distinguish.py,
# on the netlist flattened once). A walk load follows, in which the walkers
# step through a looping node for WALK_CAPTURES cycles so that their step
# counters count (tests/scan/scan_walk.py).
# The faulty netlist and each staying candidate run all these loads, and
# the runs are compared as before.
macros=""
netlist=""
for ((index = 0; index < ${#bench[@]}; index++)); do
  case ${bench[index]} in
    -macros)  macros=${bench[index + 1]} ;;
    -netlist) netlist=${bench[index + 1]} ;;
  esac
done
top=$(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' "$netlist" | head -1)
targeted=()
for run in "${ranged[@]}"; do
  [ "$(cat "$run/location.status")" = 2 ] || continue
  read -r chain low high level last < "$run/range.txt"
  longest=$(sed -n 's/.*LONGEST *= *\([0-9]*\);.*/\1/p' "$run/observed/scan_params.svh")
  width=$(awk '{ if ($2 + $3 > width) width = $2 + $3 } END { print width + 0 }' "$run/observed/stimulus.txt")
  staying=$(cat "$run/staying.txt")
  echo "      distinguishing loads for the candidates that stay ($staying), up to ${distinguish_captures##* } captures" \
    >> "$run/location.txt"
  if ! python3 tests/scan/scan_distinguish.py --json "$out/netlist.json" --export "$files" --macros "$macros" \
         --top "$top" --map "$run/chain_map.txt" --stimulus "$run/observed/stimulus.txt" \
         --chain "$chain" --level "$level" --candidates "$staying" --captures "$distinguish_captures" \
         --longest "$longest" --seconds "$distinguish_seconds" --out "$run/distinguish.txt" \
         >> "$run/location.txt" 2>&1; then
    continue
  fi

  # The lanes' registers behind a stuck cell can hand a walker an unknown
  # step in the first cycles, and its unknown state then spreads through
  # the arbiters to other walkers. Walks of 4 to 64 cycles find the first
  # walkers left unknown, and those rest in the longer walks.
  resting=""
  for probe in 4 8 16 32 64; do
    python3 tests/scan/scan_walk.py --map "$run/chain_map.txt" --longest "$longest" --stimulus-bits "$width" \
      --captures "$probe" --rest "$resting" --out "$run/walk_probe.txt" >> "$run/location.txt" || continue 2
    for position in $staying; do
      simulate "$run/candidate_$position" "$run/candidate_$position/walk_probe.txt" $(cat "$run/diagnosis.args") \
        +load_file="$run/walk_probe.txt"
    done
    run_queue
    unknown=$resting
    for position in $staying; do
      simulated "$run/candidate_$position/walk_probe.txt" >> "$run/location.txt" || continue 3
      unknown="$unknown $(python3 tests/scan/scan_walk.py --map "$run/chain_map.txt" \
        --unknown "$run/candidate_$position/walk_probe.txt")"
    done
    resting=$(printf '%s\n' $unknown | sort -nu | tr '\n' ' ' | sed 's/ $//')
  done
  python3 tests/scan/scan_walk.py --map "$run/chain_map.txt" --longest "$longest" --stimulus-bits "$width" \
    --captures "$walk_captures" --rest "$resting" --out "$run/walk.txt" >> "$run/location.txt" || continue
  echo "      walk load of $walk_captures captures, resting walkers: ${resting:-none}" >> "$run/location.txt"
  { cat "$run/distinguish.txt"; grep -v '^#' "$run/walk.txt" 2>/dev/null; } > "$run/loads.txt"
  if ! grep -q '^pattern' "$run/loads.txt"; then
    echo "FAIL  chain $chain: no load found that separates two of the candidates $staying" >> "$run/location.txt"
    continue
  fi
  simulate "$run/observed" "$run/targeted.txt" $(cat "$run/diagnosis.args") +load_file="$run/loads.txt"
  for position in $staying; do
    simulate "$run/candidate_$position" "$run/candidate_$position/targeted.txt" $(cat "$run/diagnosis.args") \
      +load_file="$run/loads.txt"
  done
  targeted+=("$run")
done
run_queue

first_targeted=""
for run in "${targeted[@]}"; do
  status=0
  candidates=()
  simulated "$run/targeted.txt" >> "$run/location.txt" || status=1
  for position in $(cat "$run/staying.txt"); do
    simulated "$run/candidate_$position/targeted.txt" >> "$run/location.txt" || status=1
    candidates+=("$position:$run/candidate_$position/targeted.txt")
  done
  if [ "$status" -eq 0 ]; then
    tclsh tests/scan/scan_check.tcl -map "$run/chain_map.txt" -trace "$run/targeted.txt" \
      -candidates "${candidates[*]}" -fault "$(cat "$run/fault.args")" >> "$run/location.txt"
    status=$?
  fi
  echo "$status" > "$run/location.status"
  echo "${candidates[*]}" > "$run/targeted_candidates.txt"
  if [ "$status" -eq 0 ] && [ -z "$first_targeted" ]; then
    first_targeted=$run
  fi
done

for run in "${runs[@]}"; do
  cat "$run/location.txt"
  status=$(cat "$run/location.status" 2>/dev/null || echo 1)
  if [ "$status" -eq 2 ]; then
    status=1
  fi
  tally "$status"
done

# ---------------------------------------------------------------- bad inputs
# The check must refuse the first located run when its reference is the
# faulty trace itself, and when the injected cell is said to lie on the
# next chain.
# bad_input WHAT REFERENCE FAULT ?OPTION...?
bad_input() {
  local log=$out/bad_input.log status
  tclsh tests/scan/scan_check.tcl -map "$first_run/chain_map.txt" -trace "$first_run/diagnosis.txt" \
    -reference "$2" -fault "$3" "${@:4}" > "$log" 2>&1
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
  if [ -z "$first_run" ] && [ -z "$first_resolved" ] && [ -z "$first_targeted" ]; then
    echo "FAIL  no located run to take bad inputs from"
    tally 1
  elif [ -z "$first_run" ]; then
    echo "NOTE  no run was located by the bounds alone, so their two bad inputs were not run here"
  else
    injected=$(cat "$first_run/fault.args")
    last_chain=$(grep -v '^#' "$first_run/chain_map.txt" | cut -d' ' -f1 | sort -n | tail -1)
    IFS=: read -r chain position value <<< "$injected"
    bad_input "reference from the faulty run" "$first_run/diagnosis.txt" "$injected"
    bad_input "wrong chain" "$(cat "$first_run/reference.path")" \
      "$(( (chain + 1) % (last_chain + 1) )):$position:$value"
    # Where no capture differs, only a range within the limit goes on to
    # the candidates: the faulty trace as its own reference, with a limit
    # of one cell, must be refused and write no range.
    if [ "$position" -gt 0 ]; then
      rm -f "$out/bad_range.txt"
      bad_input "no capture differs, range over the limit" "$first_run/diagnosis.txt" "$injected" \
        -range "$out/bad_range.txt" -range-limit 1
      if [ -e "$out/bad_range.txt" ]; then
        echo "FAIL  bad input, range over the limit, written to $out/bad_range.txt"
        tally 1
      fi
    else
      echo "NOTE  the first located run is at position 0, so the range limit's bad input was not run"
    fi
  fi

  # The candidate comparison must refuse a list from which the injected
  # cell's own run is left out, after the random loads and after the
  # distinguishing ones.
  # bad_candidates WHAT RUN TRACE LIST
  bad_candidates() {
    local injected chain position value others log=$out/bad_candidates.log status
    injected=$(cat "$2/fault.args")
    IFS=: read -r chain position value <<< "$injected"
    others=$(tr ' ' '\n' < "$4" | grep -v "^$position:" | tr '\n' ' ')
    tclsh tests/scan/scan_check.tcl -map "$2/chain_map.txt" -trace "$3" \
      -candidates "$others" -fault "$injected" > "$log" 2>&1
    status=$?
    if [ "$status" -eq 1 ] && grep -q '^FAIL' "$log"; then
      echo "PASS  bad input, $1 without the injected cell, refused: $(grep '^FAIL' "$log" | head -1 | cut -c7-)"
      tally 0
    else
      echo "FAIL  bad input, $1 without the injected cell, not refused (exit $status)"
      tally 1
    fi
  }
  if [ -n "$first_resolved" ]; then
    bad_candidates "candidates" "$first_resolved" "$first_resolved/resolve.txt" "$first_resolved/candidates.txt"
  fi
  if [ -n "$first_targeted" ]; then
    bad_candidates "candidates under distinguishing loads" "$first_targeted" "$first_targeted/targeted.txt" \
      "$first_targeted/targeted_candidates.txt"
  fi
fi

echo "scan_locate: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
