#!/bin/bash
# Sign-off of a metal-only change from the base of a release commit: the base rebuilt from that commit and
# held to its committed sums, the change's layout, netlists and views, then side by side the project's own
# target scripts, spare and model checks, the scan shift, four-state, top-level and revision simulations of
# the changed netlist, the clock mux simulations with its delays and the change's own tests, and last the
# sign-off command with the change's configuration. Every step runs.
# Usage: scripts/change_signoff.sh CHANGE BASE_COMMIT
set -u
cd "$(dirname "$0")/.."
change=$1
base_commit=$2
make_cmd=${MAKE:-make}
metal=build/metal_$change
log_dir=$metal/signoff_steps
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
change_make="$make_cmd CHANGE=$change BASE_COMMIT=$base_commit"
step layout $change_make metal_change THREADS=8
step base_check $change_make base_check
step base_check_case $change_make base_check_case
steps+=(layout base_check base_check_case)

# The lanes take the changed layout as it stands: make runs in the change's folder as its build, with the
# final database and GDS taken as made. The spare scripts read the clock targets that the first lane writes.
lane_make="$make_cmd BUILD=$metal SPARES_USED=eco/$change/spares_used.txt -o $metal/final/rajang_pcon.odb \
  -o $metal/final/rajang_pcon.gds"
targets_lane() {
  step targets $lane_make targets THREADS=4
  step targets_cases $lane_make targets_cases THREADS=4
  step worst_paths $lane_make worst_paths THREADS=4
  step clock_insertion $lane_make clock_insertion THREADS=4
  step metal_paths $change_make metal_paths THREADS=4
  step spare_reach $change_make spare_reach THREADS=4
  step spare_check $change_make spare_check THREADS=4
  step spare_reach_case $change_make spare_reach_case THREADS=4
  step spare_use_case $change_make spare_use_case THREADS=4
  step spare_check_case $change_make spare_check_case THREADS=4
}
models_lane() {
  step abstract_check $lane_make abstract_check THREADS=4
  step abstract_check_case $lane_make abstract_check_case THREADS=4
  step mux_sdf $lane_make mux_sdf THREADS=4
  step mux_sdf_case $lane_make mux_sdf_case THREADS=4
}
netlist_lane() {
  step scan_shift $lane_make scan_shift DFT_STAGE=final
  step scan_case $lane_make scan_case DFT_STAGE=final
  step scan_gate_case $lane_make scan_gate_case DFT_STAGE=final
  step xprop_netlist $lane_make xprop_netlist DFT_STAGE=final
  step xprop_case $lane_make xprop_case DFT_STAGE=final
  step gate_bench $lane_make gate_bench DFT_STAGE=final BENCH_FILES="$metal/tb/tb_dp_monitor.sv $metal/tb/tb_rajang_pcon.sv"
  step gate_case $lane_make gate_case DFT_STAGE=final BENCH_FILES="$metal/tb/tb_dp_monitor.sv $metal/tb/tb_rajang_pcon.sv"
  step gate_revision $lane_make gate_revision gate_revision_case DFT_STAGE=final METAL_REVISION=1
}
tests_lane() {
  step metal_bench $change_make metal_bench
  step metal_bench_case $change_make metal_bench_case
  step metal_unit $change_make metal_unit
  step metal_unit_case $change_make metal_unit_case
}
targets_lane &
models_lane &
netlist_lane &
tests_lane &
wait
steps+=(targets targets_cases worst_paths clock_insertion metal_paths spare_reach spare_check spare_reach_case
        spare_use_case spare_check_case
        abstract_check abstract_check_case mux_sdf mux_sdf_case scan_shift scan_case scan_gate_case
        xprop_netlist xprop_case gate_bench gate_case gate_revision metal_bench metal_bench_case metal_unit
        metal_unit_case)

# SIGNOFF_FLAGS adds options of the sign-off command, such as --record or --release
step signoff signoff run "signoff/rajang_pcon_$change.toml" -j 8 ${SIGNOFF_FLAGS:-}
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
echo "change_signoff: $passed passed, ${#failures[@]} failed in $(( $(date +%s) - start )) s"
[ ${#failures[@]} -eq 0 ]
