#!/bin/bash
# Inputs of another layout

# The files under check come from make check-inputs-test
set -u
work=${STALE_WORK:?}
status=0
rm -rf "$work"
mkdir -p "$work"

# Run one case: name, pass or the text that its failure must show, the check's arguments
run_case() {
  local name=$1 expect=$2
  shift 2
  local log=$work/${name// /_}.log
  if $CHECK_TARGETS belongs "$@" > "$log" 2>&1; then
    if [ "$expect" = pass ]; then
      echo "stale inputs: $name: passed, as it should"
    else
      echo "stale inputs: $name: PASSED, but it should fail (see $log)"
      status=1
    fi
  elif [ "$expect" = pass ]; then
    echo "stale inputs: $name: FAILED, but it should pass (see $log)"
    grep '^FAIL' "$log"
    status=1
  elif grep -q -- "$expect" "$log"; then
    echo "stale inputs: $name: failed, as it should"
    grep '^FAIL' "$log" | sed 's/^/  /'
  else
    echo "stale inputs: $name: failed on something else (see $log)"
    status=1
  fi
}

slice_layout=(--gds "$SLICE_GDS" --def "$SLICE_DEF")
slice_flow=(--netlist "$SLICE_NETLIST" --spef "$SLICE_SPEF")
slice_views=(--views "$SLICE_VIEWS" --flow-final "$SLICE_DEF" "$SLICE_NETLIST" "$SLICE_SPEF")
top_layout=(--gds "$TOP_GDS" --def "$TOP_DEF")

# Matching files
run_case "matching slice files" pass $SLICE_NAME "${slice_layout[@]}" --report "$SLICE_REPORT" \
  "${slice_flow[@]}" "${slice_views[@]}"
run_case "matching top report" pass $TOP_NAME "${top_layout[@]}" --report "$TOP_REPORT" --also "$SLICE_GDS" "$SLICE_REPORT"
run_case "no sign-off folder" pass $SLICE_NAME "${slice_layout[@]}" --report "$work/absent/report.json" "${slice_flow[@]}"

# A sign-off report that judged another top DEF: one digit of its checksum changed
mkdir -p "$work/other/$TOP_NAME"
$PYTHON - "$TOP_REPORT" "$work/other/$TOP_NAME/report.json" "$(basename "$TOP_DEF")" <<'PY'
import json, sys
report = json.load(open(sys.argv[1]))
for name, digest in report["inputs"].items():
    if name.endswith("/" + sys.argv[3]):
        report["inputs"][name] = ("0" if digest[0] != "0" else "1") + digest[1:]
json.dump(report, open(sys.argv[2], "w"), indent=1)
PY
run_case "report of another top layout" "FAIL $TOP_NAME inputs sign-off DEF: .* but sign-off judged" \
  $TOP_NAME "${top_layout[@]}" --report "$work/other/$TOP_NAME/report.json"

# A sign-off report without its inputs
mkdir -p "$work/bare/$SLICE_NAME"
$PYTHON -c 'import json, sys; r = json.load(open(sys.argv[1])); r.pop("inputs"); json.dump(r, open(sys.argv[2], "w"))' \
  "$SLICE_REPORT" "$work/bare/$SLICE_NAME/report.json"
run_case "report without inputs" "has no inputs with their checksums" \
  $SLICE_NAME "${slice_layout[@]}" --report "$work/bare/$SLICE_NAME/report.json"

# A sign-off run that is asked for but absent
run_case "missing report" "report.json is missing" \
  $SLICE_NAME "${slice_layout[@]}" --report "$work/absent/report.json" --require-report

# Parasitics of other nets: the names of the SPEF's first two nets swapped
$PYTHON - "$SLICE_SPEF" "$work/swapped.spef" <<'PY'
import sys
with open(sys.argv[1]) as source, open(sys.argv[2], "w") as copy:
    names = []
    for line in source:
        if len(names) < 2 and line.startswith("*") and line.split()[0][1:].isdigit():
            names.append(line)
            if len(names) == 2:
                first, second = (entry.split(None, 1) for entry in names)
                line = f"{first[0]} {second[1]}{second[0]} {first[1]}"
            else:
                continue
        copy.write(line)
PY
run_case "parasitics of other nets" "FAIL $SLICE_NAME inputs parasitics swapped.spef: .* joined to other pins" \
  $SLICE_NAME "${slice_layout[@]}" --netlist "$SLICE_NETLIST" --spef "$work/swapped.spef"

# A netlist of another layout: one cell left out
$PYTHON - "$SLICE_NETLIST" "$work/short.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
cell = re.search(r"\n *[A-Z]\w*_ASAP7_75t_(R|L|SL) [^;]*;", text)
open(sys.argv[2], "w").write(text[:cell.start()] + text[cell.end():])
PY
run_case "netlist without one cell" "FAIL $SLICE_NAME inputs netlist and DEF: .* 1 functional cells not in the netlist" \
  $SLICE_NAME "${slice_layout[@]}" --netlist "$work/short.v"

# Views written beside another DEF, and a LEF changed after its manifest
cp -r "$SLICE_VIEWS" "$work/views"
$PYTHON -c 'import json, sys
m = json.load(open(sys.argv[1])); d = m["written_from"]["def"]["sha256"]
m["written_from"]["def"]["sha256"] = ("0" if d[0] != "0" else "1") + d[1:]
json.dump(m, open(sys.argv[1], "w"))' "$work/views/manifest.json"
run_case "views of another slice" "FAIL $SLICE_NAME inputs views from def: .* but the views were written beside" \
  $SLICE_NAME "${slice_layout[@]}" --views "$work/views" --flow-final "$SLICE_DEF" "$SLICE_NETLIST" "$SLICE_SPEF"
rm -rf "$work/views"
cp -r "$SLICE_VIEWS" "$work/views"
echo "# changed" >> "$work/views/mrg_slice.lef"
run_case "changed slice LEF" "FAIL $SLICE_NAME inputs view mrg_slice.lef: .* but written as" \
  $SLICE_NAME "${slice_layout[@]}" --views "$work/views" --flow-final "$SLICE_DEF" "$SLICE_NETLIST" "$SLICE_SPEF"
run_case "slice LEF unlike the top's sign-off" "FAIL $TOP_NAME inputs sign-off mrg_slice.lef: .* but sign-off read" \
  $TOP_NAME "${top_layout[@]}" --report "$TOP_REPORT" --also "$work/views/mrg_slice.lef"

if [ $status -ne 0 ]; then
  echo "stale inputs: a case did not end as it should"
  exit 1
fi
echo "stale inputs: every stale input failed and the matching files passed"
