#!/bin/bash
# Continuous integration: the function checks and the flow's checks run side by side, each step's
# result and time is printed, and the run fails if any step failed.
set -u
cd "$(dirname "$0")/.."
make_cmd=${MAKE:-make}
log_dir=build/ci
rm -rf "$log_dir"
mkdir -p "$log_dir"

# Threads: the flow lane takes FLOW_THREADS and the function lane the rest of the machine
cores=$(nproc)
flow_threads=${FLOW_THREADS:-4}
function_jobs=$(( cores > flow_threads + 1 ? cores - flow_threads : 1 ))
echo "ci: $cores cores, flow lane $flow_threads threads, function lane $function_jobs jobs"

step() {
  local name=$1
  shift
  local start
  start=$(date +%s)
  if "$@" > "$log_dir/$name.log" 2>&1; then
    echo "PASS $name ($(( $(date +%s) - start )) s)" | tee "$log_dir/$name.status"
  else
    echo "FAIL $name ($(( $(date +%s) - start )) s)" | tee "$log_dir/$name.status"
    tail -n 25 "$log_dir/$name.log" | sed 's/^/    /'
  fi
}

# Reference model, unit tests, and sign-off of the sources: lock, design,
# testbench, coverage and mutants
function_lane() {
  step model python3 -m unittest discover -s tests/model -v
  step unit "$make_cmd" unit
  step revision_case "$make_cmd" revision_case
  step xreset_case "$make_cmd" xreset_case
  step interrupt_bench "$make_cmd" interrupt_bench
  step interrupt_bench_case "$make_cmd" interrupt_bench_case
  step signoff_function signoff run signoff/rajang_pcon.toml -j "$function_jobs" \
    --only lock,design,bench,coverage,mutants --out build/signoff/ci_function
}

# Flow through placement, floorplan targets, equivalence and the early sign-off
flow_lane() {
  step flow "$make_cmd" place THREADS="$flow_threads"
  step check_floorplan "$make_cmd" check_floorplan THREADS="$flow_threads"
  step check_floorplan_case "$make_cmd" check_floorplan_case THREADS="$flow_threads"
  step check_floorplan_spare_case "$make_cmd" check_floorplan_spare_case THREADS="$flow_threads"
  step equiv "$make_cmd" equiv THREADS="$flow_threads"
  step equiv_case "$make_cmd" equiv_case THREADS="$flow_threads"
  step signoff_early signoff run signoff/rajang_pcon.toml -j "$flow_threads" --early build/place/rajang_pcon.def \
    --out build/signoff/ci_early
}

start=$(date +%s)
step bench_design "$make_cmd" bench_design
function_lane &
function_pid=$!
flow_lane &
flow_pid=$!
wait $function_pid $flow_pid

steps=(bench_design model unit revision_case xreset_case interrupt_bench interrupt_bench_case signoff_function flow check_floorplan check_floorplan_case check_floorplan_spare_case equiv equiv_case
       signoff_early)
passed=0
failures=()
for name in "${steps[@]}"; do
  if grep -q '^PASS' "$log_dir/$name.status" 2> /dev/null; then
    passed=$((passed + 1))
  else
    failures+=("$name")
  fi
done
if [ ${#failures[@]} -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, ${#failures[@]} failed in $(( $(date +%s) - start )) s"
[ ${#failures[@]} -eq 0 ]
