#!/usr/bin/env bash
# Project checks

set -uo pipefail
cd "$(dirname "$0")/.."

LOGS=build/check
mkdir -p "$LOGS"
rm -f "$LOGS"/*.result
MUTANTS=${MUTANTS:-mutants}

# Run one named step, keep its log and record its result
step() {
  local name=$1
  shift
  echo "start $name"
  local started=$SECONDS
  if "$@" > "$LOGS/$name.log" 2>&1; then
    echo pass > "$LOGS/$name.result"
    echo "PASS $name ($((SECONDS - started)) s)"
  else
    echo fail > "$LOGS/$name.result"
    echo "FAIL $name ($((SECONDS - started)) s), last lines of $LOGS/$name.log:"
    tail -25 "$LOGS/$name.log" | sed 's/^/    /'
  fi
}

# Sign-off command with a verdict line that must not be FAIL or ERROR
signoff_step() {
  local out=$1
  shift
  signoff run "$@" --out "$out" || return 1
}

# Function checks
function_checks() {
  step lock signoff lock
  step own-tests python3 -m pytest -q -p no:cacheprovider -m "not layout" model scripts
  step simulation make sim-regression
  step reset-x make sim-reset-x
  step function-skimmer_cal signoff_step build/check/signoff/function-skimmer_cal signoff/skimmer_cal.toml --only lock,design,bench,coverage,$MUTANTS
  step function-chain_group signoff_step build/check/signoff/function-chain_group signoff/chain_group.toml --only lock,design,bench,coverage
}

# Partition layout through routing and its views, then the top on them
layout_checks() {
  step flow-chain_group make final-chain_group views-chain_group early-def-chain_group
  if [ "$(cat $LOGS/flow-chain_group.result)" = pass ]; then
    step early-chain_group signoff_step build/check/signoff/early-chain_group signoff/chain_group.toml --early build/chain_group/early/chain_group.def
    step floorplan-chain_group make check-floorplan-chain_group
    step slack-chain_group make check-slack-chain_group
    step routed-chain_group make check-routed-chain_group
    step scan-shift-chain_group make scan-shift-chain_group
    step scan-shift-tests python3 -m pytest -q -p no:cacheprovider -m layout scripts/test_scan_shift.py
    step equivalence-chain_group make equivalence-chain_group
    step equivalence-placed-chain_group make equivalence-placed-chain_group
  fi
  step synth-skimmer_cal make synth-skimmer_cal
  step reset-x-netlist make sim-reset-x-netlist
  step flow-skimmer_cal make final-skimmer_cal early-def-skimmer_cal
  if [ "$(cat $LOGS/flow-skimmer_cal.result)" = pass ]; then
    step early-skimmer_cal signoff_step build/check/signoff/early-skimmer_cal signoff/skimmer_cal.toml --early build/skimmer_cal/early/skimmer_cal.def
    step floorplan-skimmer_cal make check-floorplan-skimmer_cal
    step slack-skimmer_cal make check-slack-skimmer_cal
    step routed-skimmer_cal make check-routed-skimmer_cal
    step scan-shift-skimmer_cal make scan-shift-skimmer_cal
    step implementation make check-implementation
  fi
  step equivalence-skimmer_cal make equivalence-skimmer_cal
  step equivalence-fault-skimmer_cal make equivalence-fault-skimmer_cal
}

# Check that the tools are here before anything long starts
for command in signoff make python3 verilator; do
  if ! command -v "$command" > /dev/null; then
    echo "FAIL tools: $command is not installed"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# Run both groups side by side
function_checks > "$LOGS/function.out" 2>&1 &
function_pid=$!
layout_checks > "$LOGS/layout.out" 2>&1 &
layout_pid=$!
wait $function_pid
cat "$LOGS/function.out"
wait $layout_pid
cat "$LOGS/layout.out"

# Count the results
passed=$(grep -l '^pass$' "$LOGS"/*.result 2>/dev/null | wc -l)
failed=$(grep -l '^fail$' "$LOGS"/*.result 2>/dev/null | wc -l)
echo
for result in "$LOGS"/*.result; do
  printf '%-28s %s\n' "$(basename "$result" .result)" "$(cat "$result")"
done
echo "check: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
