#!/bin/bash
# Flat timing without scan_en

# A shift session whose figures hold scan_en, as case analysis on the pin
# would, must fail the timing check, and the session as written must pass.
set -u
work=${SCAN_ENABLE_WORK:?}
figures=${SHIFT_FIGURES:?}
status=0
rm -rf "$work"
mkdir -p "$work"

# Check the session as written
if $CHECK_TARGETS timing "$figures" --modes shift --corners SS > "$work/as_written.log" 2>&1; then
  grep 'scan_en' "$work/as_written.log"
  echo "scan_en timing: the shift session as written passed, as it should"
else
  grep '^FAIL' "$work/as_written.log"
  echo "scan_en timing: the shift session as written FAILED (see $work/as_written.log)"
  status=1
fi

# Hold scan_en in a copy
held=$work/shift_SS.figures
grep -v '^scan_en_' "$figures" | sed '/^complete /i scan_en_held 1' > "$held"
if $CHECK_TARGETS timing "$held" --modes shift --corners SS > "$work/held.log" 2>&1; then
  echo "scan_en timing: a session with scan_en held PASSED, but it should fail (see $work/held.log)"
  status=1
elif grep -q 'FAIL flat timing shift/SS scan_en: no path from scan_en is timed' "$work/held.log"; then
  grep '^FAIL' "$work/held.log" | sed 's/^/  /'
  echo "scan_en timing: a session with scan_en held failed, as it should"
else
  echo "scan_en timing: a session with scan_en held failed on something else (see $work/held.log)"
  status=1
fi
exit $status
