#!/usr/bin/env bash
# Equivalence check of one netlist

set -o errexit -o nounset -o pipefail

usage() {
  echo "usage: $0 --level NAME --top MODULE --netlist FILE --work DIR --clocks 'A B' --libraries 'L..'"
  echo "          (--sources 'S..' [--boxes 'M..'] | --golden-netlist FILE [--boxes-file FILE])"
  echo "          [--remove-ports 'P..'] [--drop-cells 'C..'] [--constants 'NAME=0 ..'] [--hints DIR]"
  echo "          [--threads N] [--budget SECONDS] [--expect pass|fail] [--label TEXT]"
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
golden_netlist=""
boxes_file=""
remove_ports=""
drop_cells=""
constants=""
hints=""
threads=4
budget=900
expect=pass
label=""
while [[ $# -gt 0 ]]; do
  [[ $# -ge 2 ]] || usage
  case $1 in
    --level) level=$2 ;;
    --top) top=$2 ;;
    --netlist) netlist=$2 ;;
    --work) work=$2 ;;
    --clocks) clocks=$2 ;;
    --libraries) libraries=$2 ;;
    --sources) sources=$2 ;;
    --boxes) boxes=$2 ;;
    --golden-netlist) golden_netlist=$2 ;;
    --boxes-file) boxes_file=$2 ;;
    --remove-ports) remove_ports=$2 ;;
    --drop-cells) drop_cells=$2 ;;
    --constants) constants=$2 ;;
    --hints) hints=$2 ;;
    --threads) threads=$2 ;;
    --budget) budget=$2 ;;
    --expect) expect=$2 ;;
    --label) label=$2 ;;
    *) usage ;;
  esac
  shift 2
done
[[ -n $level && -n $top && -n $netlist && -n $work && -n $clocks && -n $libraries ]] || usage
[[ -n $sources || -n $golden_netlist ]] || usage
[[ $expect == pass || $expect == fail ]] || usage

synthesis=${SYNTH_EXE:-gatesyn}
checker=${EQUIV_EXE:-eqcheck}
python=${PYTHON:-python3}
tools_dir=$(dirname "$(realpath "$0")")
[[ -n $label ]] || label="equivalence of $level"
[[ $expect == fail ]] && label="$label (altered netlist, must fail)"

fail() {
  echo "$label: FAIL: $*"
  exit 1
}

# Resolve every path
# The checker refuses paths through symbolic links and inputs in its own folder, so it runs in
# the real work folder and reads copies one folder below.
mkdir -p "$work"
work=$(realpath "$work")
netlist=$(realpath -e "$netlist") || fail "no netlist $netlist"
if [[ -n $golden_netlist ]]; then
  golden_netlist=$(realpath -e "$golden_netlist") || fail "no netlist $golden_netlist"
fi
if [[ -n $boxes_file ]]; then
  boxes_file=$(realpath -e "$boxes_file") || fail "no box file $boxes_file"
fi
if [[ -n $hints ]]; then
  [[ -f $hints/hints.lec ]] || fail "no hints in $hints, synthesize again"
  hints=$(realpath -e "$hints")
fi
real_libraries=()
for library in $libraries; do
  resolved=$(realpath -e "$library") || fail "no library $library"
  real_libraries+=("$resolved")
done
real_sources=()
for file in $sources; do
  resolved=$(realpath -e "$file") || fail "no source $file"
  real_sources+=("$resolved")
done

rm -rf "$work/inputs" "$work/reports" "$work/job.yaml" "$work/verdict.txt"
mkdir -p "$work/inputs" "$work/reports"

# Copy a netlist, without the removed ports and pinless cells
copy_netlist() {
  local options=(--netlist "$1" --top "$top" --out "$2")
  for port in $remove_ports; do
    options+=(--remove-port "$port")
  done
  local patterns
  read -r -a patterns <<< "$drop_cells"
  for cell in "${patterns[@]}"; do
    options+=(--drop-cell "$cell")
  done
  if [[ -z $remove_ports && -z $drop_cells ]]; then
    cp -f "$1" "$2"
  elif ! "$python" "$tools_dir/equivalence_placed_netlist.py" "${options[@]}" > "$2.log" 2>&1; then
    cat "$2.log"
    fail "the copy of $1 could not be made"
  fi
}

# Write the golden side
if [[ -n $golden_netlist ]]; then
  echo "$label: golden netlist $golden_netlist"
  copy_netlist "$golden_netlist" "$work/inputs/golden.v"
  golden_inputs="['inputs/golden.v']"
  candidate_inputs="['inputs/netlist.v']"
  # Boxes are declared once and read on both sides
  if [[ -n $boxes_file ]]; then
    cp -f "$boxes_file" "$work/inputs/boxes.v"
    golden_inputs="['inputs/golden.v', 'inputs/boxes.v']"
    candidate_inputs="['inputs/netlist.v', 'inputs/boxes.v']"
  fi
else
  echo "$label: reference of $top from ${#real_sources[@]} sources"
  reference_options=(--top "$top" --ignore-assertions --threads "$threads"
                     -o "$work/inputs/reference.v" --findings "$work/reports/findings.txt")
  for library in "${real_libraries[@]}"; do
    reference_options+=(--lib "$library")
  done
  for box in $boxes; do
    reference_options+=(--blackbox "$box")
  done
  for port in $remove_ports; do
    reference_options+=(--remove-port "$port")
  done
  if ! "$synthesis" ref "${reference_options[@]}" "${real_sources[@]}" > "$work/reports/reference.log" 2>&1; then
    tail -20 "$work/reports/reference.log"
    fail "the reference could not be written, log in $work/reports/reference.log"
  fi
  if grep -q "^stop" "$work/reports/findings.txt"; then
    fail "the reference was refused, see $work/reports/findings.txt"
  fi
  golden_inputs="['inputs/reference.v', 'inputs/reference.v.boxes']"
  candidate_inputs="['inputs/netlist.v', 'inputs/reference.v.boxes']"
fi

# Copy the candidate
echo "$label: netlist $netlist"
copy_netlist "$netlist" "$work/inputs/netlist.v"

# Copy the stages of synthesis
if [[ -n $hints ]]; then
  echo "$label: hints from $hints"
  cp -r "$hints" "$work/inputs/hints"
fi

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
constant_map() {
  local first=1
  printf "{"
  for pair in "$@"; do
    [[ $first == 1 ]] || printf ", "
    printf "%s: %s" "${pair%%=*}" "${pair#*=}"
    first=0
  done
  printf "}"
}
{
  echo "input_paths:"
  echo "  - $golden_inputs"
  echo "  - $candidate_inputs"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: $(quote_list "${real_libraries[@]}")"
  # Two netlists of one run share register names, so they pair one to one.
  if [[ -n $golden_netlist ]]; then
    echo "registers: paired"
    echo "mode: strict"
    echo "coarse_cells: false"
  else
    echo "mode: replace"
    echo "coarse_cells: true"
  fi
  echo "golden_x: free"
  # shellcheck disable=SC2086
  echo "clock: $(quote_list $clocks)"
  # Several clocks need the rule off; glitches and crossings are then left unchecked.
  echo "control_rule: off"
  if [[ -n $constants ]]; then
    # shellcheck disable=SC2086
    echo "constants: $(constant_map $constants)"
  fi
  echo "no_guess: true"
  if [[ -n $hints ]]; then
    echo "hints: ['inputs/hints']"
  fi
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
  difference=$(grep -o "Found difference for .*" "$work/reports/check.log" | head -1 || true)
  echo "$label: PASS in $seconds s, the check caught it: $verdict; ${difference:-no point named}"
  exit 0
fi
fail "exit $status in $seconds s, expected 1: $verdict"
