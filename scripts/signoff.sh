#!/bin/bash
# Whole sign-off from the committed files: the layout to GDS and its views, then side by side the
# project's own target scripts and model check, the scan shift, four-state and top-level simulations
# of the routed netlist, the clock mux simulations with the layout's delays and the worst paths for the
# record, and last the sign-off command. Every step runs.
set -u
cd "$(dirname "$0")/.."
make_cmd=${MAKE:-make}
log_dir=build/signoff_steps
rm -rf "$log_dir"
mkdir -p "$log_dir"
steps=()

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

start=$(date +%s)
step bench_design "$make_cmd" bench_design
step layout "$make_cmd" final views picture
steps+=(bench_design layout)

# The base of later metal-only changes: the layout just built must equal the sums that the release commits
step base_check "$make_cmd" -o build/final/rajang_pcon.odb base_check
step base_check_case "$make_cmd" -o build/final/rajang_pcon.odb base_check_case
steps+=(base_check base_check_case)

# Own checks of the final layout, four lanes of up to four threads. The layout is made by now: make
# takes it as it stands, so that the lanes never check or rebuild the stages at the same time.
lane_make="$make_cmd -o build/final/rajang_pcon.odb"
targets_lane() {
  step targets $lane_make targets THREADS=4
  step targets_cases $lane_make targets_cases THREADS=4
  step worst_paths $lane_make worst_paths THREADS=4
  step spare_reach $lane_make spare_reach THREADS=4
  step spare_reach_case $lane_make spare_reach_case THREADS=4
  step spare_check_case $lane_make spare_check_case THREADS=4
  step spare_use_case $lane_make spare_use_case THREADS=4
}
models_lane() {
  step abstract_check $lane_make abstract_check THREADS=4
  step abstract_check_case $lane_make abstract_check_case THREADS=4
}
netlist_lane() {
  step interrupt_bench $lane_make interrupt_bench
  step interrupt_bench_case $lane_make interrupt_bench_case
  step scan_shift $lane_make scan_shift DFT_STAGE=final
  step scan_case $lane_make scan_case DFT_STAGE=final
  step scan_gate_case $lane_make scan_gate_case DFT_STAGE=final
  step xprop $lane_make xprop DFT_STAGE=final
  step xprop_case $lane_make xprop_case DFT_STAGE=final
  step gate_bench $lane_make gate_bench DFT_STAGE=final
  step gate_case $lane_make gate_case DFT_STAGE=final
  step gate_revision $lane_make gate_revision DFT_STAGE=final
  step gate_revision_case $lane_make gate_revision_case DFT_STAGE=final
  step xreset_gate $lane_make xreset_gate
}
mux_lane() {
  step mux_sdf $lane_make mux_sdf THREADS=4
  step mux_sdf_case $lane_make mux_sdf_case THREADS=4
}
targets_lane &
models_lane &
netlist_lane &
mux_lane &
wait
steps+=(targets targets_cases worst_paths spare_reach spare_reach_case spare_check_case spare_use_case abstract_check abstract_check_case interrupt_bench interrupt_bench_case scan_shift scan_case scan_gate_case xprop xprop_case
        gate_bench gate_case gate_revision gate_revision_case xreset_gate mux_sdf mux_sdf_case)

# SIGNOFF_FLAGS adds options of the sign-off command, such as --record to renew runs/signoff.csv
step signoff signoff run signoff/rajang_pcon.toml -j 8 ${SIGNOFF_FLAGS:-}
steps+=(signoff)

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
echo "signoff: $passed passed, ${#failures[@]} failed in $(( $(date +%s) - start )) s"
[ ${#failures[@]} -eq 0 ]
