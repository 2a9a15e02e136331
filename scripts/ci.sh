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

# The metal-only change's tests: its patched register test and bench on its RTL, and on the base RTL, where
# every new check must fail. They run beside the other function checks, because building the bench takes
# most of their time.
metal_change=clk_switched
metal_jobs=2

metal_tests() {
  step metal_unit "$make_cmd" metal_unit CHANGE="$metal_change"
  step metal_unit_case "$make_cmd" metal_unit_case CHANGE="$metal_change"
  step metal_bench_case "$make_cmd" metal_bench_case CHANGE="$metal_change"
  step metal_bench "$make_cmd" metal_bench CHANGE="$metal_change" THREADS="$metal_jobs"
}

# Reference model, unit tests, the metal-only change's tests, and sign-off of the sources: lock, design,
# testbench, coverage and mutants
function_lane() {
  metal_tests &
  local metal_pid=$!
  step model python3 -m unittest discover -s tests/model -v
  step unit "$make_cmd" unit
  step revision_case "$make_cmd" revision_case
  step xreset_case "$make_cmd" xreset_case
  step signoff_function signoff run signoff/rajang_pcon.toml -j "$function_jobs" \
    --only lock,design,bench,coverage,mutants --out build/signoff/ci_function
  wait $metal_pid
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
function_lane &
function_pid=$!
flow_lane &
flow_pid=$!
wait $function_pid $flow_pid

steps=(model unit revision_case xreset_case metal_unit metal_unit_case metal_bench_case metal_bench
       signoff_function flow check_floorplan check_floorplan_case check_floorplan_spare_case equiv equiv_case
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
