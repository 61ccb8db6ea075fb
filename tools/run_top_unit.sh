#!/bin/sh
# Top unit benches: each runs in Poppy and in Verilator and must end with "0 failed"
set -eu

repo=$(cd "$(dirname "$0")/.." && pwd)
out=${MRG_TOP_BUILD:-/var/cache/mrg/top}
slice_model=${MRG_SLICE_MODEL:-$repo/tests/top/slice_model.sv}
seed=${SEED:-1}
threads=2
rtl=$repo/rtl
mkdir -p "$out"

common="$rtl/mrg_pkg.sv $rtl/mrg_sync2.sv $rtl/mrg_skid_buffer.sv $rtl/mrg_fabric_if.sv"
dist_files="$common $rtl/mrg_distributor.sv $rtl/mrg_config_decoder.sv $repo/tests/top/dist_tb.sv"
arb_files="$common $rtl/mrg_return_arbiter.sv $repo/tests/top/arb_tb.sv"
top_files="$common $rtl/mrg_distributor.sv $rtl/mrg_config_decoder.sv $rtl/mrg_return_arbiter.sv \
  $rtl/mrg_tap.sv $rtl/mrg_mbist_sync.sv $rtl/mrg_reset_ctrl.sv $rtl/mrg_lockup_latch.sv \
  $repo/sim/DLLx1_ASAP7_75t_R.sv $slice_model $rtl/mrg_top.sv $repo/tests/top/top_tb.sv"

failures=0

# the last line of a passing run reads "N passed, 0 failed"
judge() {
  name=$1
  log=$2
  result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1 || true)
  if [ -z "$result" ]; then
    echo "$name: FAIL (no result line, see $log)"
    failures=$((failures + 1))
  elif echo "$result" | grep -q ' 0 failed$'; then
    echo "$name: $result"
  else
    echo "$name: FAIL ($result, see $log)"
    failures=$((failures + 1))
  fi
}

run_bench() {
  bench=$1
  shift
  files="$*"
  dir=$out/$bench
  mkdir -p "$dir"

  echo "== $bench: poppy sim"
  if (cd "$dir" && timeout 900 poppy sim --timescale 1ns/1ps --threads $threads $files --top $bench --seed "$seed" +seed="$seed") > "$dir/poppy.log" 2>&1; then
    judge "$bench poppy" "$dir/poppy.log"
  else
    echo "$bench poppy: FAIL (exit status, see $dir/poppy.log)"
    failures=$((failures + 1))
  fi

  echo "== $bench: verilator"
  if verilator --binary --timing -j $threads --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      --top-module $bench -Mdir "$dir/verilator" $files > "$dir/verilator_build.log" 2>&1 \
     && timeout 900 "$dir/verilator/V$bench" +seed="$seed" > "$dir/verilator.log" 2>&1; then
    judge "$bench verilator" "$dir/verilator.log"
  else
    echo "$bench verilator: FAIL (build or run, see $dir)"
    failures=$((failures + 1))
  fi
}

run_bench dist_tb $dist_files
run_bench arb_tb $arb_files

# the top bench needs a slice model; without one it fails
if [ -f "$slice_model" ]; then
  run_bench top_tb $top_files
else
  echo "top_tb: FAIL (no slice model at $slice_model)"
  failures=$((failures + 1))
fi

echo "top unit benches: $failures failing"
[ "$failures" -eq 0 ]
