#!/usr/bin/env bash
# Netlist benches in Poppy
#
#   tools/run_netlist_tests.sh scan|xcheck|mbist mrg_slice|mrg_top NETLIST [NETLIST ...]
#
# The scan test reads the level's scan description from SCAN_DESCRIPTION.

set -uo pipefail

repo=$(cd "$(dirname "$0")/.." && pwd)
test_name=${1:?test: scan, xcheck or mbist}
level=${2:?level: mrg_slice or mrg_top}
shift 2

# the level's own netlist first, then the slice's for the top
netlists=("$@")
if (( ${#netlists[@]} == 0 )); then
  echo "run_netlist_tests: no netlist given"
  exit 1
fi

build=${NETLIST_BUILD:-$repo/build/netlist}/$level/$test_name
flow_home=${FLOW_HOME:-/opt/orfs/flow}
kit=$flow_home/platforms/asap7/verilog/stdcell
seed=${SEED:-1}
threads=${THREADS:-4}
if (( threads > 4 )); then
  threads=4
fi
runs=0
failures=0

mkdir -p "$build/logs" "$build/stimulus" "$build/mutants"
for netlist in "${netlists[@]}"; do
  if [[ ! -s $netlist ]]; then
    echo "FAIL $test_name $level: no netlist $netlist"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# cell models from the kit, with the project's own clock gate and latch
models=("$repo/sim/ICGx1_ASAP7_75t_R.sv" "$repo/sim/DLLx1_ASAP7_75t_R.sv")
python3 "$repo/scripts/sim_cells.py" --kit "$kit" "${models[@]/#/--model=}" --out "$build/cells/asap7_cells.v" \
  || { echo "FAIL $test_name $level: cell models"; echo "0 passed, 1 failed"; exit 1; }

# harness from the netlist, with the shift data and cell checks from the scan description
stimulus_args=(--top "$level" --kit "$kit" "${models[@]/#/--model=}" --model "$repo/sim/fakeram7_64x256.sv")
scan_args=(--harness-only)
if [[ $test_name == scan ]]; then
  description=${SCAN_DESCRIPTION:-}
  if [[ -z $description || ! -s $description ]]; then
    echo "FAIL scan $level: no scan description '$description'"
    echo "0 passed, 1 failed"
    exit 1
  fi
  scan_args=(--scan-description "$description")
fi

# Write the harness and stimulus for one description into a folder
prepare() {
  python3 "$repo/scripts/netlist_stimulus.py" prepare "${stimulus_args[@]}" \
    "${netlists[@]/#/--netlist=}" --seed "$seed" --out "$1" "${@:2}"
}
prepare "$build/stimulus" "${scan_args[@]}" \
  || { echo "FAIL $test_name $level: harness or stimulus"; echo "0 passed, 1 failed"; exit 1; }

# Run one bench. A good run must end with no failure; a run on a bad input
# must fail with the given line, so that the bench is seen to catch it.
simulate() {
  local label=$1 bench=$2 memory=$3 expect=$4
  shift 4
  local netlist_files=("${@}")
  local plusargs=()
  while (( ${#netlist_files[@]} )) && [[ ${netlist_files[-1]} == +* ]]; do
    plusargs=("${netlist_files[-1]}" "${plusargs[@]}")
    unset 'netlist_files[-1]'
  done
  local log=$build/logs/$label.log
  local stimulus=${STIMULUS:-$build/stimulus}
  local start
  start=$(date +%s.%N)
  runs=$((runs + 1))
  echo "running $label"
  timeout 3600 poppy sim --timescale 1ns/1ps -nospecify --top "$bench" --seed "$seed" \
    --threads "$threads" --build-threads "$threads" --cache "$build/poppy" -I "$stimulus" \
    "$build/cells/asap7_cells.v" "${models[@]}" "$memory" "${netlist_files[@]}" \
    "$repo/tests/netlist/$bench.sv" +stimulus="$stimulus" "${plusargs[@]}" >"$log" 2>&1
  local status=$?
  local seconds
  seconds=$(awk -v start="$start" -v end="$(date +%s.%N)" 'BEGIN { printf "%.1f", end - start }')
  local line
  line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
  local passed=${line%% *}
  local failed
  failed=$(echo "$line" | sed -E 's/.* ([0-9]+) failed$/\1/')
  if [[ -z $line ]]; then
    echo "FAIL $label: no result line, exit status $status, ${seconds} s (see $log)"
    failures=$((failures + 1))
  elif [[ $expect == good ]]; then
    if (( status == 0 && failed == 0 && passed > 0 )); then
      echo "PASS $label: $line, ${seconds} s"
    else
      echo "FAIL $label: $line, exit status $status, ${seconds} s (see $log)"
      failures=$((failures + 1))
    fi
  elif (( failed > 0 )) && grep -q -F "$expect" "$log"; then
    echo "PASS $label: the bench rejects the bad input ($line, '$(grep -m 1 -F "$expect" "$log")'), ${seconds} s"
  else
    echo "FAIL $label: the bench missed the bad input, $line, ${seconds} s (see $log)"
    failures=$((failures + 1))
  fi
}

ram=$repo/sim/fakeram7_64x256.sv
fault_ram=$repo/tests/netlist/fakeram7_64x256_fault.sv

case $test_name in
  scan)
    simulate "scan_$level" scan_shift_tb "$ram" good "${netlists[@]}"

    # bypass one flop of the last chain, in the level's own cells
    chain=$(sed -n 's/^localparam int SCAN_CHAINS = \([0-9]*\);$/\1/p' "$build/stimulus/scan_params.svh")
    chain=$((chain - 1))
    mutant=$build/mutants/skip_flop.v
    if python3 "$repo/scripts/netlist_stimulus.py" mutate "${stimulus_args[@]}" "${netlists[@]/#/--netlist=}" \
         --skip-flop "$chain" --out "$mutant"; then
      simulate "scan_${level}_bypassed_flop" scan_shift_tb "$ram" "FAIL chain $chain:" "$mutant" "${netlists[@]:1}"
    else
      echo "FAIL scan_${level}_bypassed_flop: no mutant netlist"
      runs=$((runs + 1))
      failures=$((failures + 1))
    fi

    # the true netlist against a description with two cells swapped, then with one inversion flipped
    for fault in swap invert; do
      corrupted=$build/mutants/description_$fault
      mkdir -p "$corrupted"
      if python3 "$repo/scripts/netlist_stimulus.py" corrupt --scan-description "$description" --chain "$chain" \
           --fault "$fault" --out "$corrupted/description.json" \
         && prepare "$corrupted" --scan-description "$corrupted/description.json" > "$corrupted/prepare.log"; then
        STIMULUS=$corrupted simulate "scan_${level}_description_$fault" scan_shift_tb "$ram" "FAIL chain $chain:" \
          "${netlists[@]}"
      else
        echo "FAIL scan_${level}_description_$fault: no corrupted description"
        runs=$((runs + 1))
        failures=$((failures + 1))
      fi
    done
    ;;

  xcheck)
    simulate "xcheck_$level" reset_xcheck_tb "$ram" good "${netlists[@]}"

    # leave the flop behind the response valid without an input
    port=rsp_valid
    [[ $level == mrg_top ]] && port=fab_rsp_valid
    mutant=$build/mutants/floating_flop.v
    if python3 "$repo/scripts/netlist_stimulus.py" mutate "${stimulus_args[@]}" "${netlists[@]/#/--netlist=}" \
         --float-flop-of "$port" --out "$mutant"; then
      simulate "xcheck_${level}_floating_flop" reset_xcheck_tb "$ram" "FAIL $port:" "$mutant" "${netlists[@]:1}"
    else
      echo "FAIL xcheck_${level}_floating_flop: no mutant netlist"
      runs=$((runs + 1))
      failures=$((failures + 1))
    fi
    ;;

  mbist)
    if [[ $level == mrg_slice ]]; then
      bench=mbist_slice_tb
      bench_args=()
      prefix=""
      # fail bit of each macro: 0 and 1 merge buffer, 2 and 3 key tables A and B
      merge0=0 merge1=1 key_b=3
      missed="FAIL fail bits"
    else
      bench=mbist_top_tb
      prefix=u_slice_5.
      # the IDCODE that the release's RTL package gives
      package=${NETLIST_PACKAGE:-}
      if [[ -z $package ]] || ! idcode=$(python3 "$repo/scripts/tap_description.py" idcode --package "$package"); then
        echo "FAIL mbist $level: no IDCODE from the RTL package '$package' (NETLIST_PACKAGE)"
        echo "0 passed, 1 failed"
        exit 1
      fi
      bench_args=("+idcode=$idcode")
      # fail field of slice 5, four bits a slice
      merge0=20 merge1=21 key_b=23
      missed="FAIL MBIST_STATUS"
    fi
    simulate "mbist_${level}_clean" "$bench" "$fault_ram" good "${netlists[@]}" ${bench_args[@]+"${bench_args[@]}"}
    if [[ $level == mrg_top ]]; then
      # the same netlist against the IDCODE with the version field's lowest
      # bit flipped, the value of the release before or after: the bench must
      # tell them apart
      other=$(printf '%08x' $(( 0x$idcode ^ 0x10000000 )))
      simulate "mbist_${level}_other_idcode" "$bench" "$fault_ram" "FAIL IDCODE reads" "${netlists[@]}" "+idcode=$other"
    fi
    simulate "mbist_${level}_stuck_bit" "$bench" "$fault_ram" good "${netlists[@]}" ${bench_args[@]+"${bench_args[@]}"} \
      "+fault_macro=${prefix}u_key_table.g_table[1]" +fault_bit=37 +fault_value=0 "+expect_fail=$key_b"

    # the fault shows only at the last read of the last element, so fail changes just before done
    simulate "mbist_${level}_last_read" "$bench" "$fault_ram" good "${netlists[@]}" ${bench_args[@]+"${bench_args[@]}"} \
      "+fault_macro=${prefix}u_merge_buffer.g_macro[0]" +fault_word=63 +fault_read=5 +fault_bit=0 \
      +fault_value=0 "+expect_fail=$merge0"

    # March C- reads each word five times, so a fault from the sixth read on is never seen
    simulate "mbist_${level}_unread_fault" "$bench" "$fault_ram" "$missed" "${netlists[@]}" ${bench_args[@]+"${bench_args[@]}"} \
      "+fault_macro=${prefix}u_merge_buffer.g_macro[1]" +fault_word=63 +fault_read=6 +fault_bit=0 \
      +fault_value=0 "+expect_fail=$merge1"
    ;;

  *)
    echo "run_netlist_tests: unknown test $test_name"
    exit 1
    ;;
esac

echo "$test_name $level: $((runs - failures)) of $runs runs as expected"
echo "$((runs - failures)) passed, $failures failed"
(( failures == 0 ))
