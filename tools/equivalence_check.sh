#!/usr/bin/env bash
# Equivalence check of one netlist

set -o errexit -o nounset -o pipefail

usage() {
  echo "usage: $0 --level NAME --top MODULE --netlist FILE --work DIR --clocks 'A B' --libraries 'L..' --sources 'S..'"
  echo "          [--boxes 'M..'] [--threads N] [--budget SECONDS] [--expect pass|fail]"
  exit 4
}

level=""
top=""
netlist=""
work=""
clocks=""
libraries=""
sources=""
boxes=""
threads=4
budget=900
expect=pass
while [[ $# -gt 0 ]]; do
  case $1 in
    --level) level=$2 ;;
    --top) top=$2 ;;
    --netlist) netlist=$2 ;;
    --work) work=$2 ;;
    --clocks) clocks=$2 ;;
    --libraries) libraries=$2 ;;
    --sources) sources=$2 ;;
    --boxes) boxes=$2 ;;
    --threads) threads=$2 ;;
    --budget) budget=$2 ;;
    --expect) expect=$2 ;;
    *) usage ;;
  esac
  shift 2
done
[[ -n $level && -n $top && -n $netlist && -n $work && -n $clocks && -n $libraries && -n $sources ]] || usage
[[ $expect == pass || $expect == fail ]] || usage

synthesis=${SYNTH_EXE:-gatesyn}
checker=${EQUIV_EXE:-eqcheck}
label="equivalence of $level"
[[ $expect == fail ]] && label="equivalence of $level (altered netlist, must fail)"

fail() {
  echo "$label: FAIL: $*"
  exit 1
}

# Resolve every path
# The checker refuses paths through symbolic links and inputs in its own folder, so it runs in
# the real work folder and reads copies one folder below.
source_dir=$(pwd -P)
mkdir -p "$work"
work=$(realpath "$work")
netlist=$(realpath -e "$netlist") || fail "no netlist $netlist"
real_libraries=()
for library in $libraries; do
  resolved=$(realpath -e "$library") || fail "no library $library"
  real_libraries+=("$resolved")
done
real_sources=()
for file in $sources; do
  resolved=$(cd "$source_dir" && realpath -e "$file") || fail "no source $file"
  real_sources+=("$resolved")
done

rm -rf "$work/inputs" "$work/reports" "$work/job.yaml" "$work/verdict.txt"
mkdir -p "$work/inputs" "$work/reports"

# Write the reference from the RTL
echo "$label: reference of $top from ${#real_sources[@]} sources"
reference_options=(--top "$top" --ignore-assertions --threads "$threads"
                   -o "$work/inputs/reference.v" --findings "$work/reports/findings.txt")
for library in "${real_libraries[@]}"; do
  reference_options+=(--lib "$library")
done
for box in $boxes; do
  reference_options+=(--blackbox "$box")
done
if ! "$synthesis" ref "${reference_options[@]}" "${real_sources[@]}" > "$work/reports/reference.log" 2>&1; then
  tail -20 "$work/reports/reference.log"
  fail "the reference could not be written, log in $work/reports/reference.log"
fi
if grep -q "^stop" "$work/reports/findings.txt"; then
  fail "the reference was refused, see $work/reports/findings.txt"
fi

# Copy the netlist beside the reference
cp -f "$netlist" "$work/inputs/netlist.v"
echo "$label: netlist $netlist"

# Write the job
quote_list() {
  local first=1
  printf "["
  for item in "$@"; do
    [[ $first == 1 ]] || printf ", "
    printf "'%s'" "$item"
    first=0
  done
  printf "]"
}
{
  echo "input_paths:"
  echo "  - ['inputs/reference.v', 'inputs/reference.v.boxes']"
  echo "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: $(quote_list "${real_libraries[@]}")"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  # shellcheck disable=SC2086
  echo "clock: $(quote_list $clocks)"
  # Several clocks need the rule off; glitches and crossings are then left unchecked.
  echo "control_rule: off"
  echo "no_guess: true"
  echo "threads: $threads"
  echo "budget_wall_s: $budget"
  echo "report_json: reports/report.json"
  echo "log_file: reports/eqcheck.log"
} > "$work/job.yaml"

# Run the check
echo "$label: check running with $threads threads, at most $budget s, output in $work/reports/check.log"
start=$(date +%s)
status=0
(cd "$work" && "$checker" --config job.yaml) > "$work/reports/check.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
verdict=$(grep -o "Verdict: .*" "$work/reports/check.log" | tail -1 || true)
[[ -n $verdict ]] || verdict="no verdict line (exit $status)"
echo "$verdict" > "$work/verdict.txt"

# Judge the exit code
# Only exit 0 is a proof. Exit 1 is a difference; 2 is no answer, which a real fault can also
# give, so an altered netlist counts as caught only on exit 1.
if [[ $expect == pass ]]; then
  if [[ $status == 0 ]]; then
    echo "$label: PASS in $seconds s: $verdict"
    exit 0
  fi
  grep -i "difference\|diagnosis\|error" "$work/reports/check.log" | tail -20 || true
  fail "exit $status in $seconds s: $verdict"
fi
if [[ $status == 1 ]]; then
  echo "$label: PASS in $seconds s, the difference was found: $verdict"
  exit 0
fi
fail "exit $status in $seconds s, expected 1: $verdict"
