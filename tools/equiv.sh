#!/bin/bash
# Equivalence of one netlist with the RTL: equiv.sh [--expect-difference] CHECK NETLIST
# With EQUIV_GOLDEN set to a netlist, the reference is that netlist instead of the RTL.
# Make gives SYNTH, EQUIV, DESIGN_NAME, LIB_FILES, RTL_FILES and the EQUIV_ settings of equiv.mk.
set -euo pipefail

expect=equivalent
if [ "$1" = --expect-difference ]; then
  expect=difference
  shift
fi
check=$1
netlist=$(readlink -f "$2")
tools_dir=$(dirname "$(readlink -f "$0")")
repo=$(dirname "$tools_dir")

# The checker refuses a path through a link and inputs in its own folder: it runs in the real
# folder of the check, with every input in in/ below it.
work=$EQUIV_ROOT/$check
rm -rf "$work"
mkdir -p "$work/in"

# Reference: the RTL in word-level cells, with kit cells and macros from the libraries
libraries=()
for lib in $LIB_FILES; do
  libraries+=(--lib "$lib")
done
removed=()
for port in $EQUIV_REMOVED_PORTS; do
  removed+=(--remove-port "$port")
done
if [ -n "${EQUIV_GOLDEN:-}" ]; then
  python3 "$repo/scripts/drop_ports.py" "$(readlink -f "$EQUIV_GOLDEN")" "$work/in/ref.v" $EQUIV_REMOVED_PORTS
else
  $SYNTH ref --top "$DESIGN_NAME" "${libraries[@]}" "${removed[@]}" --findings "$work/in/ref.findings" \
    -o "$work/in/ref.v" $RTL_FILES > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }
fi

# The netlist without the scan outputs, which the reference no longer has
python3 "$repo/scripts/drop_ports.py" "$netlist" "$work/in/$DESIGN_NAME.v" $EQUIV_REMOVED_PORTS

# Job
quoted_libs=$(printf "'%s', " $LIB_FILES)
sed -e "s|@DESIGN@|$DESIGN_NAME|g" -e "s|@LIBRARIES@|${quoted_libs%, }|" -e "s|@HINTS@|$EQUIV_HINTS|" \
    -e "s|@THREADS@|$EQUIV_THREADS|" -e "s|@BUDGET_S@|$EQUIV_BUDGET_S|" \
    "$tools_dir/equiv_job.yaml" > "$work/in/job.yaml"
# Two netlists share the library's macro views and need no hints from synthesis
if [ -n "${EQUIV_GOLDEN:-}" ]; then
  sed -i -e "s|, 'in/ref.v.boxes'||" -e '/^hints:/d' "$work/in/job.yaml"
fi

# Check
cd "$work"
start=$(date +%s)
status=0
$EQUIV --config in/job.yaml > check.log 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
echo "equiv $check: $seconds s, exit $status" | tee runtime.txt
grep -h 'Verdict:' check.log | sed 's/^.*\] //' || tail -20 check.log

# Exit 0 is a proof and 1 a difference found; 2 (no answer) and the rest prove nothing either way
if [ "$expect" = equivalent ]; then
  [ "$status" -eq 0 ] && exit 0
  [ "$status" -eq 2 ] && echo "no answer within the budget counts as a failure"
  echo "see $work/check.log and $work/report.json"
  exit 1
fi
case $status in
  1) echo "the planted change was found"; exit 0 ;;
  0) echo "the check passed a netlist with a planted change" ;;
  2) echo "no answer on the planted change, which shows nothing" ;;
  *) echo "the check did not run on the changed netlist (exit $status)" ;;
esac
exit 1
