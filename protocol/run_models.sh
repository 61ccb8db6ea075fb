#!/usr/bin/env bash
# Protocol model checks
#
#   run_models.sh                 check every model configuration, fail on any counterexample
#                                 and on a release 1.0 order run that gives none
#   run_models.sh --expect-fail   run every broken-rule switch, fail unless each gives a counterexample

set -u

here=$(cd "$(dirname "$0")" && pwd)
build=${BUILD_DIR:-$here/../build/protocol}
limit=${MODEL_TIME_LIMIT:-300}
threads=4

mode=check
case "${1:-}" in
  "") ;;
  --expect-fail) mode=expect-fail ;;
  *) echo "usage: $0 [--expect-fail]" >&2; exit 2 ;;
esac

# tools
for tool in rumur cc timeout; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "FAIL missing tool: $tool" >&2
    exit 1
  fi
done
mkdir -p "$build" || exit 1

# Runs: name, model, constant overrides (NAME=VALUE separated by spaces).
checks=(
  "messages|messages.m|"
  "messages_keys|messages.m|ENTRIES=2 KEY_WRITES=true"
  "pipeline_reads|pipeline.m|WRITE_LOOKUPS=false"
  "pipeline_writes|pipeline.m|READ_LOOKUPS=false"
  "pipeline_order|pipeline.m|ENTRIES=3 READ_LOOKUPS=false WRITE_LOOKUPS=false"
)
# Runs that must fail, with the text of the check that must fail.
bound="a ready entry is assigned after at most ENTRIES - 1 other assignments"
refuted=(
  "pipeline_lowest_first|pipeline.m|READ_LOOKUPS=false WRITE_LOOKUPS=false LOWEST_FIRST=true|$bound"
  "pipeline_order_lowest_first|pipeline.m|ENTRIES=3 READ_LOOKUPS=false WRITE_LOOKUPS=false LOWEST_FIRST=true|$bound"
)
bugs=(
  "messages_bug_s1|messages.m|BUG_S1=true"
  "messages_bug_s3|messages.m|BUG_S3=true"
  "messages_bug_s4|messages.m|BUG_S4=true"
  "messages_bug_s6|messages.m|BUG_S6=true"
  "messages_bug_dr1|messages.m|BUG_DR1=true"
  "messages_bug_dr3|messages.m|BUG_DR3=true"
  "messages_bug_dr7|messages.m|BUG_DR7=true"
  "pipeline_bug_s1|pipeline.m|BUG_S1=true"
  "pipeline_bug_s4|pipeline.m|BUG_S4=true"
  "pipeline_bug_s6|pipeline.m|BUG_S6=true"
  "pipeline_bug_s6_livelock|pipeline.m|BUG_S6=true CHECK_HOLD_CAUSE=false"
  "pipeline_bug_dr2|pipeline.m|BUG_DR2=true"
  "pipeline_bug_c11|pipeline.m|BUG_C11=true"
)

# Write the model with its overrides, build the verifier and run it; prints the verdict.
run_model() {
  local name=$1 model=$2 overrides=$3
  local source=$build/$name.m log=$build/$name.log
  local setting constant value

  cp "$here/$model" "$source" || return 2
  for setting in $overrides; do
    constant=${setting%%=*}
    value=${setting#*=}
    if ! grep -q "^  $constant: " "$source"; then
      echo "FAIL $name: no constant $constant in $model" >&2
      return 2
    fi
    sed -i "s/^  $constant: .*;/  $constant: $value;/" "$source"
  done

  echo "  generate $name.c"
  if ! rumur --threads "$threads" --colour off --output "$build/$name.c" "$source" > "$build/$name.rumur.log" 2>&1; then
    cat "$build/$name.rumur.log" >&2
    echo "FAIL $name: rumur" >&2
    return 2
  fi
  echo "  compile $name"
  if ! cc -std=gnu11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread 2> "$build/$name.cc.log"; then
    cat "$build/$name.cc.log" >&2
    echo "FAIL $name: compile" >&2
    return 2
  fi

  echo "  run $name (limit ${limit}s)"
  local start=$SECONDS status
  timeout "$limit" "$build/$name" > "$log" 2>&1
  status=$?
  local elapsed=$((SECONDS - start))
  local states
  states=$(grep -E '^[[:space:]]*[0-9]+ states,' "$log" | tail -1 | awk '{print $1}')

  if [ "$status" -eq 124 ]; then
    echo "  $name: time-out after ${limit}s"
    return 3
  fi
  if [ "$status" -eq 0 ] && grep -q "No error found" "$log"; then
    echo "  $name: no error, ${states:-?} states, ${elapsed}s"
    return 0
  fi
  if grep -q "error trace for the error" "$log"; then
    echo "  $name: counterexample, $(grep -A2 'error trace for the error' "$log" | tail -1 | sed 's/^[[:space:]]*//'), ${states:-?} states, ${elapsed}s"
    return 1
  fi
  echo "  $name: verifier ended with status $status and no verdict"
  return 2
}

failures=0
if [ "$mode" = check ]; then
  for run in "${checks[@]}"; do
    IFS='|' read -r name model overrides <<< "$run"
    echo "check $name"
    run_model "$name" "$model" "$overrides"
    result=$?
    if [ "$result" -ne 0 ]; then
      echo "FAIL $name (see $build/$name.log)"
      failures=$((failures + 1))
    fi
  done
  total=${#checks[@]}

  # one thread gives the same shortest counterexample on every run
  threads=1
  for run in "${refuted[@]}"; do
    IFS='|' read -r name model overrides expected <<< "$run"
    echo "expect a counterexample to \"$expected\" from $name"
    run_model "$name" "$model" "$overrides"
    result=$?
    if [ "$result" -ne 1 ]; then
      echo "FAIL $name gave no counterexample (see $build/$name.log)"
      failures=$((failures + 1))
    elif ! grep -A2 'error trace for the error' "$build/$name.log" | grep -qF "\"$expected\" failed"; then
      echo "FAIL $name failed another check (see $build/$name.log)"
      failures=$((failures + 1))
    fi
  done
  total=$((total + ${#refuted[@]}))
else
  # one thread gives the same shortest counterexample on every run
  threads=1
  for run in "${bugs[@]}"; do
    IFS='|' read -r name model overrides <<< "$run"
    echo "expect a counterexample from $name"
    run_model "$name" "$model" "$overrides"
    result=$?
    if [ "$result" -ne 1 ]; then
      echo "FAIL $name gave no counterexample (see $build/$name.log)"
      failures=$((failures + 1))
    fi
  done
  total=${#bugs[@]}
fi

echo "$((total - failures)) passed, $failures failed"
[ "$failures" -eq 0 ]
