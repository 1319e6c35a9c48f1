#!/usr/bin/env bash
# Bench regression in the four-state simulator

# Arguments: the bench's top module, its run list, the file list and the output folder.
# A run that fails counts as open when signoff/pending lists it as KEY.TOP.NAME, where KEY is
# SIM_KEY (sim by default) and NAME is the run's plusargs joined by commas without their plus
# signs; a listed run that passes fails.
set -uo pipefail
top=$1
runs=$2
files=$3
out=$4
pending=${SIM_PENDING:-signoff/pending}
mkdir -p "$out" "$SIM_CACHE"
rm -f "$out"/run*.result

# Build once, so that the runs share the compiled design
echo "building $top"
if ! "$SIM_EXE" sim -f "$files" --top "$top" --cache "$SIM_CACHE" --build-threads "$SIM_THREADS" +test=none > "$out/build.log" 2>&1 \
  && ! grep -q 'BENCH' "$out/build.log"; then
  echo "FAIL $top: the bench does not build (log $out/build.log)"
  tail -5 "$out/build.log" | sed 's/^/    /'
  exit 1
fi

# Run every entry, a few at a time
index=0
while read -r line; do
  case "$line" in ''|'#'*) continue ;; esac
  index=$((index + 1))
  name=$(printf 'run%02d' "$index")
  key="${SIM_KEY:-sim}.$top.$(echo "$line" | sed 's/+//g; s/ /,/g')"
  (
    "$SIM_EXE" sim -f "$files" --top "$top" --seed "$index" --threads 1 --build-threads 1 \
      --cache "$SIM_CACHE" $line +period_ns=0.7407 > "$out/$name.log" 2>&1
    code=$?
    last=$(grep -E '^BENCH (PASS|FAIL)' "$out/$name.log" | tail -1)
    listed=$(awk -v key="$key" '$1 == key {$1 = ""; print substr($0, 2)}' "$pending" 2> /dev/null)
    if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' "$out/$name.log"; then
      if [ -n "$listed" ]; then
        echo "FAIL $name $top $line passes, so remove its row $key from $pending"
      else
        echo "PASS $name $top $line"
      fi
    elif [ -n "$listed" ]; then
      echo "OPEN $name $top $line fails as listed in $pending: $listed"
      grep -m2 -E 'BENCH ERROR' "$out/$name.log" | sed 's/^/    /'
    else
      echo "FAIL $name $top $line (exit $code, log $out/$name.log)"
      grep -m3 -E 'BENCH ERROR|%Error|Assertion' "$out/$name.log" | sed 's/^/    /'
    fi
  ) > "$out/$name.result" &
  while [ "$(jobs -r | wc -l)" -ge "$SIM_THREADS" ]; do sleep 1; done
done < "$runs"
wait

# Count the results
cat "$out"/run*.result
passed=$(cat "$out"/run*.result | grep -c '^PASS')
open=$(cat "$out"/run*.result | grep -c '^OPEN')
failed=$(cat "$out"/run*.result | grep -c '^FAIL')
echo "simulation of $top: $passed passed, $open open as listed, $failed failed"
[ "$failed" -eq 0 ] && [ "$((passed + open))" -eq "$index" ] && [ "$index" -gt 0 ]
