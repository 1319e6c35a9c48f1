#!/usr/bin/env bash
# Four-state reset check runs

set -uo pipefail
label=$1
files=$2
expect=$3
shift 3
out=$(dirname "$files")
passed=0
failed=0

# Give each check a cache of its own, since the RTL and netlist checks can run side by side
mkdir -p "$SIM_CACHE/$label"

# Run the bench once a seed and compare its verdict with the expected one
for seed in "$@"; do
  log="$out/$label.seed$seed.log"
  echo "running $label, seed $seed"
  "$SIM_EXE" sim -f "$files" --top "$SIM_TOP" --seed "$seed" --threads 1 --build-threads "$SIM_THREADS" \
    --cache "$SIM_CACHE/$label" ${SIM_OPTIONS:-} > "$log" 2>&1
  code=$?
  verdict=$(grep -E '^RESET X (PASS|FAIL)' "$log" | tail -1)

  # An expected failure counts only when the bench ran to its verdict, not on a build error
  if [ "$expect" = pass ] && [ $code -eq 0 ] && [ "$verdict" = "RESET X PASS" ]; then
    result=PASS
  elif [ "$expect" = fail ] && [ $code -ne 0 ] && [[ "$verdict" == "RESET X FAIL"* ]]; then
    result=PASS
  else
    result=FAIL
  fi

  echo "$result $label seed $seed (exit $code, ${verdict:-no verdict}, expected ${expect}, log $log)"
  grep -E '^(pready or pslverr|data outputs|partition data)' "$log" | sed 's/^/    /'
  if [ "$expect" = fail ] || [ "$result" = FAIL ]; then
    grep -m5 -E '^ERROR|%Error' "$log" | sed 's/^/    /'
  fi
  if [ "$result" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done

echo "reset-x $label: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
