#!/bin/sh
# Top-level testbench: builds it in Verilator and runs it there and in Poppy
#
#   tools/run_bench.sh [verilator|poppy|both] [test ...]
#
# With no test named, every run of the bench entry in the design file
# $BENCH_DESIGN (default designs/mrg_top.json) is made. $BENCH_PLUSARGS is
# added to every run, and its words to the log names. A run passes when its
# last line is BENCH PASS. Build output goes to $MRG_TB_BUILD (default
# /var/cache/mrg/tb).
set -eu

repo=$(cd "$(dirname "$0")/.." && pwd)
out=${MRG_TB_BUILD:-/var/cache/mrg/tb}
design=${BENCH_DESIGN:-designs/mrg_top.json}
extra=${BENCH_PLUSARGS:-}
threads=4
which=${1:-both}
[ $# -gt 0 ] && shift
mkdir -p "$out/logs"

# RTL from the design entry, the kit-cell models that the sign-off bench supplies itself, and the bench
[ -f "$repo/$design" ] || { echo "no design file $design"; exit 1; }
files=$(cd "$repo" && python3 -c '
import json, sys
print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")
files="$files sim/ICGx1_ASAP7_75t_R.sv sim/DLLx1_ASAP7_75t_R.sv sim/fakeram7_64x256.sv"
files="$files tb/mrg_tb_pkg.sv tb/mrg_tb_ports.sv tb/mrg_tb_bench.sv tb/mrg_tb.sv"
if [ $# -gt 0 ]; then
  runs=$(for t in "$@"; do echo "+test=$t"; done)
else
  runs=$(cd "$repo" && python3 -c '
import json, sys
for p in json.load(open(sys.argv[1]))["bench"]["plusargs"]:
    print(p.replace(" ", ","))' "$design")
fi
suffix=$(echo $extra | tr -d '+' | tr ' =' '_-')
[ -n "$suffix" ] && suffix=_$suffix
(cd "$repo" && printf '%s\n' $files) > "$out/files.f"

failures=0

# A run passes on BENCH PASS as its last line, no error report and a zero exit
# code. Poppy's own messages go to a file of their own, since it prints a
# summary of its warnings after the bench's last line.
judge() {
  name=$1
  log=$2
  code=$3
  last=$(grep -v -E '^(- |FIGURE )' "$log" | grep -v '^[[:space:]]*$' | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && [ "$code" -eq 0 ] && ! grep -q -E 'BENCH FAIL|%Error|^ERROR' "$log" \
      && ! grep -s -q -i 'error' "${log%.log}.err"; then
    echo "$name: PASS ($(grep -c '' "$log") lines)"
  else
    echo "$name: FAIL, last line '$last', exit code $code (see $log)"
    failures=$((failures + 1))
  fi
}

if [ "$which" = verilator ] || [ "$which" = both ]; then
  echo "building the bench in Verilator"
  (cd "$repo" && verilator --binary --timing -j $threads --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module mrg_tb -f "$out/files.f" -Mdir "$out/verilator" -o Vmrg_tb) > "$out/logs/verilator_build.log" 2>&1 \
    || { echo "Verilator build failed (see $out/logs/verilator_build.log)"; exit 1; }
  for run in $runs; do
    args=$(echo "$run" | tr ',' ' ')
    name=verilator_$(echo "$run" | tr -d '+' | tr ',=' '_-')$suffix
    start=$(date +%s.%N)
    code=0
    (cd "$repo" && timeout 300 "$out/verilator/Vmrg_tb" $args $extra +period_ns=1) > "$out/logs/$name.log" 2>&1 || code=$?
    echo "$name: $(awk "BEGIN { printf \"%.1f\", $(date +%s.%N) - $start }") s"
    judge "$name" "$out/logs/$name.log" $code
  done
fi

if [ "$which" = poppy ] || [ "$which" = both ]; then
  for run in $runs; do
    args=$(echo "$run" | tr ',' ' ')
    name=poppy_$(echo "$run" | tr -d '+' | tr ',=' '_-')$suffix
    echo "running $name in Poppy"
    start=$(date +%s.%N)
    code=0
    (cd "$repo" && timeout 1800 poppy sim --timescale 1ns/1ps --top mrg_tb --seed 1 --threads $threads \
      --cache "$out/poppy_cache" -f "$out/files.f" $args $extra +period_ns=1) > "$out/logs/$name.log" \
      2> "$out/logs/$name.err" || code=$?
    echo "$name: $(awk "BEGIN { printf \"%.1f\", $(date +%s.%N) - $start }") s"
    judge "$name" "$out/logs/$name.log" $code
  done
fi

echo "$failures runs failed"
[ "$failures" -eq 0 ]
