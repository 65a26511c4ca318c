#!/usr/bin/env bash
# The port check must fail on a copy of the RTL whose trace_data register loads only for a valid
# record, and name trace_data alone, although the bench reads trace_data only while it is valid.
# Usage: run_bad.sh BUILD
set -euo pipefail

build=$1
rm -rf "$build"
mkdir -p "$build"
cp -r rtl "$build/rtl"
python3 tests/ports/break_trace.py --rtl "$build/rtl/lce_fmt_output.sv"

status=0
python3 tests/ports/check_ports.py --rtl "$build/rtl" --out "$build/check" > "$build/check.log" 2>&1 || status=$?
cat "$build/check.log"

# VERDICT
missed=0
if ! grep -Eq '^check-ports: [0-9]+ runs, [1-9][0-9]* mismatches$' "$build/check.log"; then
  echo "ports_bad: the check counted no mismatch"
  missed=1
fi
if ! grep -Eq '^FAIL [a-z_]+: [0-9]+ checks, [1-9][0-9]* mismatches \(trace_data\)$' "$build/check.log"; then
  echo "ports_bad: no run named trace_data alone"
  missed=1
fi
if grep '^FAIL' "$build/check.log" | grep -Ev ' mismatches \(trace_data\)$'; then
  echo "ports_bad: a run failed for another reason as well"
  missed=1
fi
passed_bench=$(grep -l '^BENCH PASS' "$build"/check/logs/*.log 2>/dev/null | wc -l)
echo "ports_bad: the bench passed $passed_bench of the runs on the changed RTL"
if [ "$status" -eq 0 ] || [ "$missed" -ne 0 ]; then
  echo "ports_bad: FAIL"
  exit 1
fi
echo "ports_bad: PASS (the check failed as it must and named trace_data)"
