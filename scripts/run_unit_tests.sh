#!/bin/bash
# Run every unit test under tests/ with the simulator command given in SIM_CMD.
# SIM_CMD holds {files}, {top} and {args}; each tests/NAME/runs line is one run's arguments.
set -u
out=${OUT:-build/tests}
mkdir -p "$out"
passed=0
failed=0
for list in tests/*/files.f; do
  dir=$(dirname "$list")
  name=$(basename "$dir")
  runs=("")
  if [ -f "$dir/runs" ]; then
    mapfile -t runs < "$dir/runs"
  fi
  index=0
  for args in "${runs[@]}"; do
    index=$((index + 1))
    log="$out/$name.$index.log"
    command=${SIM_CMD//\{files\}/$list}
    command=${command//\{top\}/tb_$name}
    command=${command//\{args\}/$args}
    start=$(date +%s)
    timeout 300 bash -c "$command" > "$log" 2>&1
    status=$?
    seconds=$(( $(date +%s) - start ))
    last=$(grep -v '^\s*$' "$log" | grep -E 'TEST (PASS|FAIL)' | tail -n 1)
    if [ $status -eq 0 ] && [ "$last" = "TEST PASS" ] && ! grep -q 'TEST FAIL' "$log"; then
      passed=$((passed + 1))
      echo "PASS $name $args (${seconds} s)"
    else
      failed=$((failed + 1))
      echo "FAIL $name $args (exit $status, ${seconds} s): see $log"
      tail -n 5 "$log" | sed 's/^/    /'
    fi
  done
done
echo "unit: $passed passed, $failed failed"
[ $failed -eq 0 ]
