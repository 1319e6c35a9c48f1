#!/usr/bin/env bash
# Full bench regression in the four-state simulator

set -uo pipefail
runs=$1
out=$2
mkdir -p "$out" "$SIM_CACHE"

# List the sources: RTL, SRAM models, the clock-gate cell, then the bench
{
  echo rtl/skimmer_pkg.sv
  ls rtl/common/*.sv rtl/chain_group/*.sv rtl/skimmer_cal/*.sv macros/*.sv
  echo "$SIM_CELL_MODELS"
  echo tb/cal_reference_pkg.sv tb/pass_through_checker.sv tb/coef_monitor.sv tb/skimmer_cal_tb.sv | tr ' ' '\n'
} > "$out/files.f"

# Build once, so that the runs share the compiled design
echo "building the bench"
"$SIM_EXE" sim -f "$out/files.f" --top skimmer_cal_tb --cache "$SIM_CACHE" --build-threads "$SIM_THREADS" +test=none > "$out/build.log" 2>&1

# Run every entry, a few at a time
index=0
while read -r line; do
  case "$line" in ''|'#'*) continue ;; esac
  index=$((index + 1))
  name=$(printf 'run%02d' "$index")
  (
    "$SIM_EXE" sim -f "$out/files.f" --top skimmer_cal_tb --seed "$index" --threads 1 --build-threads 1 \
      --cache "$SIM_CACHE" $line +period_ns=0.7407 > "$out/$name.log" 2>&1
    code=$?
    last=$(grep -E '^BENCH (PASS|FAIL)' "$out/$name.log" | tail -1)
    if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' "$out/$name.log"; then
      echo "PASS $name $line"
    else
      echo "FAIL $name $line (exit $code, log $out/$name.log)"
      grep -m3 -E 'BENCH ERROR|%Error|Assertion' "$out/$name.log" | sed 's/^/    /'
    fi
  ) > "$out/$name.result" &
  while [ "$(jobs -r | wc -l)" -ge "$SIM_THREADS" ]; do sleep 1; done
done < "$runs"
wait

# Count the results
cat "$out"/run*.result
passed=$(grep -c '^PASS' "$out"/run*.result | awk -F: '{sum += $2} END {print sum + 0}')
failed=$(grep -c '^FAIL' "$out"/run*.result | awk -F: '{sum += $2} END {print sum + 0}')
echo "simulation: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
