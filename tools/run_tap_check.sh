#!/usr/bin/env bash
# TAP bench on the RTL in Poppy
#
#   tools/run_tap_check.sh BSDL JSON OUT
#
# The bench takes its expectations from the TAP description. It runs once on
# the true description and must pass, and once on a copy with the IDCODE's
# version field changed, where it must fail.

set -uo pipefail

repo=$(cd "$(dirname "$0")/.." && pwd)
bsdl=${1:?BSDL file}
json=${2:?TAP description}
out=${3:?output folder}
seed=${SEED:-1}
threads=${THREADS:-4}
if (( threads > 4 )); then
  threads=4
fi
mkdir -p "$out/logs"

# RTL from the design entry of the release (TAP_DESIGN), with the kit-cell
# models and the macro model that can carry a fault
design=${TAP_DESIGN:-designs/mrg_top.json}
if ! files=$(cd "$repo" && python3 -c '
import json, sys
print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design"); then
  echo "FAIL tap: no RTL files from the design entry $design"
  exit 1
fi
files="$files sim/ICGx1_ASAP7_75t_R.sv sim/DLLx1_ASAP7_75t_R.sv tests/netlist/fakeram7_64x256_fault.sv"
(cd "$repo" && printf "$repo/%s\n" $files) > "$out/files.f"

runs=0
failures=0

# Run the bench on one description; expect good or the line that a bad one must give
run() {
  local label=$1 bsdl_file=$2 expect=$3
  local folder=$out/$label
  runs=$((runs + 1))
  mkdir -p "$folder"
  if ! python3 "$repo/scripts/tap_description.py" bench --bsdl "$bsdl_file" --json "$json" \
       --rtl "$repo/rtl/mrg_top.sv" --out "$folder"; then
    echo "FAIL $label: no expectations from the description"
    failures=$((failures + 1))
    return
  fi
  local log=$out/logs/$label.log
  echo "running $label"
  timeout 1800 poppy sim --timescale 1ns/1ps --top tap_tb --seed "$seed" --threads "$threads" \
    --build-threads "$threads" --cache "$out/poppy" -I "$folder" -f "$out/files.f" \
    "$repo/tests/handoff/tap_tb.sv" "$(cat "$folder/fault_macro.txt")" +fault_bit=37 +fault_value=0 >"$log" 2>&1
  local status=$?
  local line
  line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
  local failed=${line##*, }
  failed=${failed%% *}
  grep '^tap: ' "$log" | sed "s/^/  /"
  if [[ -z $line ]]; then
    echo "FAIL $label: no result line, exit status $status (see $log)"
    failures=$((failures + 1))
  elif [[ $expect == good ]]; then
    if (( status == 0 && failed == 0 )); then
      echo "PASS $label: $line"
    else
      echo "FAIL $label: $line, exit status $status (see $log)"
      grep '^FAIL' "$log" | head -5
      failures=$((failures + 1))
    fi
  elif (( failed > 0 )) && grep -q -F "$expect" "$log"; then
    echo "PASS $label: the bench rejects the bad description ($line, '$(grep -m 1 -F "$expect" "$log")')"
  else
    echo "FAIL $label: the bench missed the bad description, $line (see $log)"
    failures=$((failures + 1))
  fi
}

run tap_description "$bsdl" good

# the version field of IDCODE one higher
wrong=$out/wrong_version.bsd
version=$(sed -n 's/^    "\([01]\{4\}\)" &  -- version$/\1/p' "$bsdl")
if [[ $version =~ ^[01]{4}$ ]]; then
  higher=$(python3 -c 'import sys; print(format((int(sys.argv[1], 2) + 1) % 16, "04b"))' "$version")
  sed "s/^\(    \"\)$version\(\" &  -- version\)\$/\1$higher\2/" "$bsdl" > "$wrong"
else
  cp "$bsdl" "$wrong"
fi
if cmp -s "$bsdl" "$wrong"; then
  echo "FAIL tap_wrong_version: the IDCODE version line was not found"
  runs=$((runs + 1))
  failures=$((failures + 1))
else
  run tap_wrong_version "$wrong" "FAIL after trst_n the DR gave"
fi

echo "tap: $((runs - failures)) of $runs runs as expected"
echo "$((runs - failures)) passed, $failures failed"
(( failures == 0 ))
