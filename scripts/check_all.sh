#!/usr/bin/env bash
# Project checks

set -uo pipefail
cd "$(dirname "$0")/.."

LOGS=build/check
mkdir -p "$LOGS"
rm -f "$LOGS"/*.result "$LOGS"/*.out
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

passed() {
  [ "$(cat "$LOGS/$1.result" 2> /dev/null)" = pass ]
}

# Record steps that cannot run because a step before them failed
not_run() {
  local cause=$1
  shift
  local name
  for name in "$@"; do
    echo "not run: $cause failed" > "$LOGS/$name.log"
    echo fail > "$LOGS/$name.result"
    echo "FAIL $name: not run, since $cause failed"
  done
}

# Sign-off command with a verdict line that must not be FAIL or ERROR
signoff_step() {
  local out=$1
  shift
  signoff run "$@" --out "$out" || return 1
}

# Run a group of steps in the background, with its progress in a file of its own
start_group() {
  local name=$1
  shift
  "$@" > "$LOGS/$name.out" 2>&1 &
  groups+=("$name:$!")
}

# Wait for every group started so far, then show their progress in the order they started
join_groups() {
  local entry
  for entry in "${groups[@]}"; do
    wait "${entry#*:}"
  done
  for entry in "${groups[@]}"; do
    cat "$LOGS/${entry%%:*}.out"
  done
  groups=()
}

# Files that a step beside a running flow takes as they are
# Make would otherwise check the signatures of their stages again, and two makes that rewrite
# the same signature file at once can fail each other.
PARTITION_BUILT=()
for file in build/chain_group/final/chain_group.{def,gds,v,spef,sdc} build/chain_group/views/chain_group{.lef,_SS.lib,_TT.lib,_FF.lib}; do
  PARTITION_BUILT+=(-o "$file")
done
TOP_SYNTH_BUILT=(-o build/skimmer_cal/synth/skimmer_cal.v -o build/skimmer_cal/synth/synth.done)
TOP_BUILT=()
for file in build/skimmer_cal/final/skimmer_cal.{def,gds,v,spef,sdc}; do
  TOP_BUILT+=(-o "$file")
done
TOP_1_3_SYNTH_BUILT=(-o build/skimmer_cal_1_3/synth/skimmer_cal_1_3.v -o build/skimmer_cal_1_3/synth/synth.done)
SOURCES_1_2_BUILT=(-o build/release_1_2/src.sha -o build/release_1_2/src/applied)
SOURCES_1_3_BUILT=(-o build/release_1_3/src.sha -o build/release_1_3/src/applied)

# Configurations of the release that ships, each with the layout that its early run reads
# A release adds one line for each of its levels, once the steps before build its sources and
# layouts. The levels of 1.3 are functional ECOs of routed levels with no placement stage, so
# their early runs read the routed DEF of the ECO: the partition is 1.2's ECO, and the top is
# 1.3's ECO, read with the partition's views.
SHIPPED=(
  "chain_group_eco build/chain_group_eco/final/chain_group_eco.def"
  "skimmer_cal_1_3 build/skimmer_cal_1_3/final/skimmer_cal_1_3.def"
)

# Function checks
# The sign-off runs of the tops are the longest steps of all, so they start first and the
# others run beside them.
function_top() {
  step function-skimmer_cal signoff_step build/check/signoff/function-skimmer_cal signoff/skimmer_cal.toml --only lock,design,bench,coverage,$MUTANTS
}

function_rest() {
  step own-tests python3 -m pytest -q -p no:cacheprovider -m "not layout" model scripts
  step simulation make sim-regression
  step reset-x make sim-reset-x
  step function-chain_group signoff_step build/check/signoff/function-chain_group signoff/chain_group.toml --only lock,design,bench,coverage
}

# Release 1.3 on its patched sources, after the others, so that two regressions never share
# the machine
function_1_3() {
  step simulation-1.3 make "${SOURCES_1_3_BUILT[@]}" sim-regression-1.3
  step reset-x-1.3 make "${SOURCES_1_3_BUILT[@]}" sim-reset-x-1.3
}

# Function checks of the release that ships, with mutants at every level, each level beside
# the others at 4 cores
function_shipped() {
  local entry name
  for entry in "${SHIPPED[@]}"; do
    name=${entry%% *}
    start_group "function-$name" step "function-$name" signoff_step "build/check/signoff/function-$name" \
      "signoff/$name.toml" -j 4 --only "lock,design,bench,coverage,$MUTANTS"
  done
}

function_checks() {
  local groups=()
  step lock signoff lock
  start_group function-top function_top
  function_shipped
  start_group function-rest function_rest_then_releases
  join_groups
}

# The partition's guard of release 1.2, on its patched sources
function_1_2() {
  step guard-mutant-1.2 make "${SOURCES_1_2_BUILT[@]}" sim-guard-mutant-1.2
}

function_rest_then_releases() {
  function_rest
  function_1_3
  function_1_2
}

# Partition checks, beside the top's flow
partition_early() {
  step early-chain_group signoff_step build/check/signoff/early-chain_group signoff/chain_group.toml --early build/chain_group/early/chain_group.def
}

partition_checks() {
  step floorplan-chain_group make check-floorplan-chain_group
  step slack-chain_group make check-slack-chain_group
  step routed-chain_group make check-routed-chain_group
  step scan-shift-chain_group make scan-shift-chain_group
  step scan-shift-tests python3 -m pytest -q -p no:cacheprovider -m layout scripts/test_scan_shift.py
  step implementation-chain_group make check-implementation-chain_group
  partition_eco
}

# Release 1.2's functional ECO on the routed partition, its views and the checks of its layout
partition_eco() {
  step flow-chain_group_eco make "${PARTITION_BUILT[@]}" "${SOURCES_1_2_BUILT[@]}" final-chain_group_eco views-chain_group_eco
  if ! passed flow-chain_group_eco; then
    not_run flow-chain_group_eco lef-chain_group_eco routed-chain_group_eco floorplan-chain_group_eco \
      scan-shift-chain_group_eco idle-errors-netlist-1.2 idle-errors-netlist-1.0
    return
  fi
  step lef-chain_group_eco make "${PARTITION_BUILT[@]}" "${SOURCES_1_2_BUILT[@]}" check-lef-chain_group_eco check-lef-chain_group_eco-fault
  step routed-chain_group_eco make check-routed-chain_group_eco
  step floorplan-chain_group_eco make check-floorplan-chain_group_eco
  step scan-shift-chain_group_eco make scan-shift-chain_group_eco
  step idle-errors-netlist-1.2 make sim-idle-errors-netlist-1.2
  step idle-errors-netlist-1.0 make sim-idle-errors-netlist-1.0
}

# Release 1.3's functional ECO on the routed top and the checks of its layout, once 1.0's top
# and the partition's ECO with its views are built, then the early runs of the release that
# ships
release_1_3_checks() {
  local groups=()
  if ! passed flow-chain_group_eco || ! passed flow-skimmer_cal || ! passed synth-skimmer_cal_1_3; then
    not_run "flow-chain_group_eco, flow-skimmer_cal or synth-skimmer_cal_1_3" flow-skimmer_cal_1_3 \
      routed-skimmer_cal_1_3 floorplan-skimmer_cal_1_3 scan-shift-skimmer_cal_1_3 equivalence-routed-skimmer_cal_1_3 \
      equivalence-routed-fault-skimmer_cal_1_3 implementation-skimmer_cal_1_3 equivalence-routed-chain_group_eco \
      reset-x-netlist-1.3 $(for entry in "${SHIPPED[@]}"; do echo "early-${entry%% *}"; done)
    return
  fi
  step equivalence-routed-chain_group_eco make "${SOURCES_1_2_BUILT[@]}" equivalence-routed-chain_group_eco
  step reset-x-netlist-1.3 make "${TOP_1_3_SYNTH_BUILT[@]}" "${SOURCES_1_3_BUILT[@]}" sim-reset-x-netlist-1.3
  step flow-skimmer_cal_1_3 make "${PARTITION_BUILT[@]}" "${TOP_BUILT[@]}" "${TOP_1_3_SYNTH_BUILT[@]}" "${SOURCES_1_3_BUILT[@]}" \
    final-skimmer_cal_1_3
  if ! passed flow-skimmer_cal_1_3; then
    not_run flow-skimmer_cal_1_3 routed-skimmer_cal_1_3 floorplan-skimmer_cal_1_3 scan-shift-skimmer_cal_1_3 \
      equivalence-routed-skimmer_cal_1_3 equivalence-routed-fault-skimmer_cal_1_3 implementation-skimmer_cal_1_3 \
      $(for entry in "${SHIPPED[@]}"; do echo "early-${entry%% *}"; done)
    return
  fi
  early_shipped
  start_group implementation-1.3 step implementation-skimmer_cal_1_3 make CHECK_SESSIONS=3 check-implementation-skimmer_cal_1_3
  step routed-skimmer_cal_1_3 make check-routed-skimmer_cal_1_3
  step floorplan-skimmer_cal_1_3 make check-floorplan-skimmer_cal_1_3
  step scan-shift-skimmer_cal_1_3 make scan-shift-skimmer_cal_1_3
  step equivalence-routed-skimmer_cal_1_3 make "${TOP_1_3_SYNTH_BUILT[@]}" "${SOURCES_1_3_BUILT[@]}" equivalence-routed-skimmer_cal_1_3
  step equivalence-routed-fault-skimmer_cal_1_3 make equivalence-routed-fault-skimmer_cal_1_3
  join_groups
}

# The partition's proofs run last, on a machine that the other steps have left. One of them
# takes about a minute alone, and ran out of its budget twice beside the flows.
partition_proofs() {
  if ! passed flow-chain_group; then
    not_run flow-chain_group equivalence-chain_group equivalence-placed-chain_group equivalence-routed-chain_group \
      equivalence-routed-fault-chain_group
    return
  fi
  step equivalence-chain_group make equivalence-chain_group
  step equivalence-placed-chain_group make equivalence-placed-chain_group
  step equivalence-routed-chain_group make "${PARTITION_BUILT[@]}" equivalence-routed-chain_group
  step equivalence-routed-fault-chain_group make "${PARTITION_BUILT[@]}" equivalence-routed-fault-chain_group
}

# Netlist checks of the top, beside its flow
top_netlist_checks() {
  step reset-x-netlist make "${TOP_SYNTH_BUILT[@]}" sim-reset-x-netlist
  step equivalence-skimmer_cal make "${TOP_SYNTH_BUILT[@]}" equivalence-skimmer_cal
  step equivalence-fault-skimmer_cal make "${TOP_SYNTH_BUILT[@]}" equivalence-fault-skimmer_cal
}

# Release 1.3's netlist checks wait for the top's flow, so that they do not share the machine
# with the partition's proofs
top_1_3_netlist_checks() {
  step equivalence-skimmer_cal_1_3 make "${TOP_1_3_SYNTH_BUILT[@]}" "${SOURCES_1_3_BUILT[@]}" equivalence-skimmer_cal_1_3
  step equivalence-fault-skimmer_cal_1_3 make "${TOP_1_3_SYNTH_BUILT[@]}" equivalence-fault-skimmer_cal_1_3
}

# Top's layout, with its early sign-off run beside the clock tree and routing
top_early() {
  step early-skimmer_cal signoff_step build/check/signoff/early-skimmer_cal signoff/skimmer_cal.toml --early build/skimmer_cal/early/skimmer_cal.def
}

top_placement_checks() {
  step floorplan-skimmer_cal make "${PARTITION_BUILT[@]}" check-floorplan-skimmer_cal
  step slack-skimmer_cal make "${PARTITION_BUILT[@]}" check-slack-skimmer_cal
}

top_routed_checks() {
  step routed-skimmer_cal make "${PARTITION_BUILT[@]}" check-routed-skimmer_cal
  step scan-shift-skimmer_cal make scan-shift-skimmer_cal
  step equivalence-routed-skimmer_cal make "${PARTITION_BUILT[@]}" equivalence-routed-skimmer_cal
  step equivalence-routed-fault-skimmer_cal make "${PARTITION_BUILT[@]}" equivalence-routed-fault-skimmer_cal
}

# The other groups have ended by the time the top is routed, so its sessions get most of the
# machine. Each takes about 2 GB.
top_implementation() {
  step implementation-skimmer_cal make CHECK_SESSIONS=6 check-implementation-skimmer_cal
}

top_layout() {
  local groups=()
  step flow-placed-skimmer_cal make "${PARTITION_BUILT[@]}" early-def-skimmer_cal
  if ! passed flow-placed-skimmer_cal; then
    not_run flow-placed-skimmer_cal early-skimmer_cal flow-skimmer_cal floorplan-skimmer_cal slack-skimmer_cal \
      routed-skimmer_cal scan-shift-skimmer_cal equivalence-routed-skimmer_cal equivalence-routed-fault-skimmer_cal \
      implementation-skimmer_cal equivalence-skimmer_cal_1_3 equivalence-fault-skimmer_cal_1_3
    return
  fi
  start_group top-early top_early
  step flow-skimmer_cal make "${PARTITION_BUILT[@]}" final-skimmer_cal
  if passed flow-skimmer_cal; then
    top_1_3_netlist_checks
    start_group top-implementation top_implementation
    top_placement_checks
    top_routed_checks
  else
    top_placement_checks
    not_run flow-skimmer_cal routed-skimmer_cal scan-shift-skimmer_cal equivalence-routed-skimmer_cal \
      equivalence-routed-fault-skimmer_cal implementation-skimmer_cal equivalence-skimmer_cal_1_3 \
      equivalence-fault-skimmer_cal_1_3
  fi
  join_groups
}

# Early runs of the release that ships, each level beside the others at 4 cores
early_shipped() {
  local entry name layout
  for entry in "${SHIPPED[@]}"; do
    read -r name layout <<< "$entry"
    start_group "early-$name" step "early-$name" signoff_step "build/check/signoff/early-$name" \
      "signoff/$name.toml" -j 4 --early "$layout"
  done
}

# Partition's layout, then the top's on its views
layout_checks() {
  local groups=()
  step flow-chain_group make final-chain_group views-chain_group early-def-chain_group
  step synth-skimmer_cal make synth-skimmer_cal
  step synth-skimmer_cal_1_3 make "${SOURCES_1_3_BUILT[@]}" synth-skimmer_cal_1_3
  if passed flow-chain_group; then
    start_group partition-early partition_early
    start_group partition-checks partition_checks
  else
    not_run flow-chain_group early-chain_group floorplan-chain_group slack-chain_group routed-chain_group \
      scan-shift-chain_group scan-shift-tests implementation-chain_group flow-chain_group_eco lef-chain_group_eco \
      routed-chain_group_eco floorplan-chain_group_eco scan-shift-chain_group_eco idle-errors-netlist-1.2 \
      idle-errors-netlist-1.0
  fi
  if passed synth-skimmer_cal && passed synth-skimmer_cal_1_3; then
    start_group top-netlist top_netlist_checks
    start_group top-layout top_layout
  else
    not_run "synth-skimmer_cal or synth-skimmer_cal_1_3" reset-x-netlist equivalence-skimmer_cal equivalence-fault-skimmer_cal \
      flow-placed-skimmer_cal flow-skimmer_cal early-skimmer_cal floorplan-skimmer_cal slack-skimmer_cal routed-skimmer_cal \
      scan-shift-skimmer_cal equivalence-routed-skimmer_cal equivalence-routed-fault-skimmer_cal implementation-skimmer_cal \
      equivalence-skimmer_cal_1_3 equivalence-fault-skimmer_cal_1_3
  fi
  join_groups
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
# The patched sources of releases 1.2 and 1.3 are made first, since steps of both groups read
# them.
started=$SECONDS
step sources-1.2 make build/release_1_2/src/applied
step sources-1.3 make build/release_1_3/src/applied
groups=()
start_group function function_checks
start_group layout layout_checks
join_groups
release_1_3_checks
partition_proofs

# Count the results
passed=$(grep -l '^pass$' "$LOGS"/*.result 2>/dev/null | wc -l)
failed=$(grep -l '^fail$' "$LOGS"/*.result 2>/dev/null | wc -l)
echo
for result in "$LOGS"/*.result; do
  printf '%-32s %s\n' "$(basename "$result" .result)" "$(cat "$result")"
done
echo "all checks took $((SECONDS - started)) s"
echo "check: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
