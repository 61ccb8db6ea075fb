#!/usr/bin/env bash
# Crypto unit benches in poppy and in Verilator

set -uo pipefail

repo=$(cd "$(dirname "$0")/.." && pwd)
build=${UNIT_BUILD_DIR:-/var/cache/mrg/crypto}
seed=${SEED:-1}
threads=4
runs=0
failures=0

cd "$repo"
mkdir -p "$build/logs" "$build/poppy" "$build/verilator"

# check the bench's closing line
check_summary() {
  local log=$1
  local label=$2
  local line
  line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
  if [[ -z $line ]]; then
    echo "FAIL $label: no summary line (see $log)"
    return 1
  fi
  read -r passed _ failed _ <<<"$line"
  if (( failed != 0 || passed == 0 )); then
    echo "FAIL $label: $line (see $log)"
    return 1
  fi
  echo "PASS $label: $line"
}

# run one bench in poppy
run_poppy() {
  local bench=$1
  local lanes=$2
  local label="poppy $bench${lanes:+ LANES=$lanes}"
  local log="$build/logs/poppy_$bench${lanes:+_$lanes}.log"
  local args=(sim -f tests/unit/crypto_rtl.f "tests/unit/$bench.sv" --top "$bench" --seed "$seed"
              --timescale 1ns/1ps --threads 1 --build-threads "$threads" --cache "$build/poppy")
  [[ -n $lanes ]] && args+=(-G "LANES=$lanes")
  echo "running $label"
  runs=$((runs + 1))
  poppy "${args[@]}" >"$log" 2>&1
  local status=$?
  if (( status != 0 )); then
    echo "FAIL $label: exit status $status (see $log)"
    failures=$((failures + 1))
    return
  fi
  check_summary "$log" "$label" || failures=$((failures + 1))
}

# build and run one bench in Verilator
run_verilator() {
  local bench=$1
  local lanes=$2
  local label="verilator $bench${lanes:+ LANES=$lanes}"
  local name="$bench${lanes:+_$lanes}"
  local log="$build/logs/verilator_$name.log"
  local args=(--binary --timing --timescale 1ns/1ps -j "$threads" -f tests/unit/crypto_rtl.f
              "tests/unit/$bench.sv" --top-module "$bench" -Mdir "$build/verilator/$name")
  [[ -n $lanes ]] && args+=("-GLANES=$lanes")
  echo "running $label"
  runs=$((runs + 1))
  if ! verilator "${args[@]}" >"$log.build" 2>&1; then
    echo "FAIL $label: build failed (see $log.build)"
    failures=$((failures + 1))
    return
  fi
  "$build/verilator/$name/V$bench" "+verilator+seed+$seed" +verilator+quiet >"$log" 2>&1
  local status=$?
  if (( status != 0 )); then
    echo "FAIL $label: exit status $status (see $log)"
    failures=$((failures + 1))
    return
  fi
  check_summary "$log" "$label" || failures=$((failures + 1))
}

for bench in tb_sbox tb_tweak_alpha tb_ghash64 tb_tag_cipher; do
  run_poppy "$bench" ""
  run_verilator "$bench" ""
done

for lanes in 16 8; do
  run_poppy tb_round_unit "$lanes"
  run_verilator tb_round_unit "$lanes"
done

echo "crypto unit benches: $((runs - failures)) of $runs runs passed"
if (( failures != 0 )); then
  exit 1
fi
