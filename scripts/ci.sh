#!/bin/bash
# Continuous integration: each step runs, its result is printed, and the run fails if any step failed.
set -u
cd "$(dirname "$0")/.."
make_cmd=${MAKE:-make}
log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start
  start=$(date +%s)
  if "$@" > "$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($(( $(date +%s) - start )) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($(( $(date +%s) - start )) s)"
    tail -n 25 "$log_dir/$name.log" | sed 's/^/    /'
  fi
}

# Reference model and unit tests
step model python3 -m unittest discover -s tests/model -v
step unit "$make_cmd" unit

# Sign-off of the sources: lock, design, testbench, coverage and mutants
step signoff_function signoff run signoff/rajang_pcon.toml -j 8 --only lock,design,bench,coverage,mutants --out build/signoff/ci_function

# Flow through placement, floorplan targets, equivalence and the early sign-off
step flow "$make_cmd" place
step check_floorplan "$make_cmd" check_floorplan
step check_floorplan_case "$make_cmd" check_floorplan_case
step equiv "$make_cmd" equiv
step equiv_case "$make_cmd" equiv_case
step signoff_early signoff run signoff/rajang_pcon.toml --early build/place/rajang_pcon.def --out build/signoff/ci_early

if [ $failed -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
