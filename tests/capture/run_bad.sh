#!/usr/bin/env bash
# The capture check must fail on fast-corner delays in which one capture flop's clock comes later
# than its hold slack allows, and it must name that flop while the shift stays intact.
# Usage: run_bad.sh ODB SPEF NETLIST FF_SDF PATTERNS [BUILD]
set -euo pipefail

odb=$1
spef=$2
netlist=$3
sdf=$4
patterns=$5
build=${6:-build/checks/routed/capture_bad}
mkdir -p "$build"

# HOLD SLACK AT FF IN SCAN CAPTURE
env FLOW_LIB_CORNER=FF FLOW_THREADS="${THREADS:-4}" CAPTURE_ODB="$odb" CAPTURE_SPEF="$spef" \
  CAPTURE_SLACK_REPORT="$build/hold_slack.tsv" $PNR tests/capture/hold_slack.tcl > "$build/hold_slack.log" 2>&1 || {
  tail -n 20 "$build/hold_slack.log"
  echo "capture_bad: FAIL (no slack table)"
  exit 1
}
grep '^HOLD SLACK' "$build/hold_slack.log"

# BAD DELAY FILE
python3 tests/capture/break_delays.py --slack "$build/hold_slack.tsv" --sdf "$sdf" --out "$build/bad.sdf" \
  | tee "$build/break.log"
flop=$(sed -n 's/^FLOP //p' "$build/break.log")

status=0
python3 scripts/check_capture.py --netlist "$netlist" --run FF_bad=min:"$build/bad.sdf" --patterns "$patterns" \
  --out "$build/check" > "$build/check.log" 2>&1 || status=$?
grep -v '^+ ' "$build/check.log"

missed=0
if ! grep -qF "FAIL FF_bad: flop $flop captured wrong" "$build/check.log"; then
  echo "capture_bad: the check did not name $flop"
  missed=1
fi
if grep -q "flush bits wrong" "$build/check.log"; then
  echo "capture_bad: the shift broke as well, so the failure is not the capture alone"
  missed=1
fi
if [ "$status" -eq 0 ] || [ "$missed" -ne 0 ]; then
  echo "capture_bad: FAIL"
  exit 1
fi
echo "capture_bad: PASS (the check failed as it must and named $flop)"
