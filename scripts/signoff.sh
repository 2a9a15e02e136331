#!/bin/bash
# Whole sign-off from the committed files: the layout to GDS and its views, the project's own target
# scripts and model check, the scan shift and four-state simulations, and the sign-off command. Every
# step runs.
set -u
cd "$(dirname "$0")/.."
make_cmd=${MAKE:-make}
log_dir=build/signoff_steps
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

step layout "$make_cmd" final views picture
step targets "$make_cmd" targets
step targets_cases "$make_cmd" targets_cases
step abstract_check "$make_cmd" abstract_check
step abstract_check_case "$make_cmd" abstract_check_case
step scan_shift "$make_cmd" scan_shift DFT_STAGE=final
step scan_case "$make_cmd" scan_case DFT_STAGE=final
step xprop "$make_cmd" xprop DFT_STAGE=final
step xprop_case "$make_cmd" xprop_case DFT_STAGE=final
# SIGNOFF_FLAGS adds options of the sign-off command, such as --record to renew runs/signoff.csv
step signoff signoff run signoff/rajang_pcon.toml -j 8 ${SIGNOFF_FLAGS:-}

if [ $failed -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "signoff: $passed passed, $failed failed"
[ $failed -eq 0 ]
