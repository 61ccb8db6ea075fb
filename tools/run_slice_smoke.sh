#!/usr/bin/env bash
# Slice smoke bench in poppy and in Verilator

set -uo pipefail

repo=$(cd "$(dirname "$0")/.." && pwd)
build=${SLICE_BUILD_DIR:-/var/cache/mrg/slice}
seed=${SEED:-1}
threads=4
bench=mrg_slice_smoke_tb
runs=0
failures=0

cd "$repo"
mkdir -p "$build/logs" "$build/poppy" "$build/verilator" "$build/bad_vectors"

# read the bench's closing line: 0 to pass, 1 to fail, 2 when it is missing
summary() {
  local log=$1
  local line
  line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
  if [[ -z $line ]]; then
    return 2
  fi
  read -r passed _ failed _ <<<"$line"
  if (( failed != 0 || passed == 0 )); then
    return 1
  fi
  return 0
}

report() {
  local log=$1
  local label=$2
  local status=$3
  local line
  line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
  grep -E '^(throughput|stream|mbist):' "$log" | sed "s/^/  /"
  if (( status != 0 )); then
    echo "FAIL $label: exit status $status, ${line:-no summary line} (see $log)"
    failures=$((failures + 1))
    return
  fi
  summary "$log"
  case $? in
    0) echo "PASS $label: $line" ;;
    1) echo "FAIL $label: $line (see $log)"; failures=$((failures + 1)) ;;
    *) echo "FAIL $label: no summary line (see $log)"; failures=$((failures + 1)) ;;
  esac
}

# four-state run
echo "running poppy $bench"
runs=$((runs + 1))
log="$build/logs/poppy_$bench.log"
poppy sim -f tests/slice/slice_rtl.f "tests/slice/$bench.sv" --top "$bench" --seed "$seed" \
  --timescale 1ns/1ps --threads 1 --build-threads "$threads" --cache "$build/poppy" >"$log" 2>&1
report "$log" "poppy $bench" $?

# two-state run, the simulator that sign-off uses
echo "building verilator $bench"
runs=$((runs + 1))
log="$build/logs/verilator_$bench.log"
if verilator --binary --timing --timescale 1ns/1ps -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
     -f tests/slice/slice_rtl.f "tests/slice/$bench.sv" --top-module "$bench" \
     -Mdir "$build/verilator/$bench" >"$log.build" 2>&1; then
  echo "running verilator $bench"
  "$build/verilator/$bench/V$bench" "+verilator+seed+$seed" +verilator+quiet >"$log" 2>&1
  report "$log" "verilator $bench" $?
else
  echo "FAIL verilator $bench: build failed (see $log.build)"
  failures=$((failures + 1))
fi

# the bench must catch a wrong reference: one new MAC is flipped in a copy of the vectors
echo "running verilator $bench on corrupted vectors"
runs=$((runs + 1))
cp tests/cases/generated/*.hex "$build/bad_vectors/"
python3 - "$build/bad_vectors/partial_writes.hex" <<'EOF'
import sys
path = sys.argv[1]
lines = open(path).read().splitlines()
for number, text in enumerate(lines):
    fields = text.split()
    if text.startswith("//") or fields[7] != "0":
        continue
    fields[10] = format(int(fields[10], 16) ^ 1, "016x")
    lines[number] = " ".join(fields)
    break
open(path, "w").write("\n".join(lines) + "\n")
EOF
log="$build/logs/verilator_${bench}_bad.log"
if [[ -x "$build/verilator/$bench/V$bench" ]]; then
  "$build/verilator/$bench/V$bench" "+verilator+seed+$seed" +verilator+quiet "+vectors=$build/bad_vectors" >"$log" 2>&1
  summary "$log"
  if (( $? == 1 )); then
    echo "PASS corrupted vectors: the bench reports $(grep -c '^FAIL' "$log") failure(s)"
  else
    echo "FAIL corrupted vectors: the bench did not report the wrong MAC (see $log)"
    failures=$((failures + 1))
  fi
else
  echo "FAIL corrupted vectors: no bench binary"
  failures=$((failures + 1))
fi

echo "slice smoke: $((runs - failures)) of $runs runs passed"
if (( failures != 0 )); then
  exit 1
fi
