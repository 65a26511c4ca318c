#!/usr/bin/env bash
# The latency check must fail on the RTL with a core period so long that the core takes fewer pairs
# than the PHY sends at Rate A and Rate B, and on those two families alone, since func_ls words
# follow ls_clk. The testbench must also refuse to run without its period plusargs.
# Usage: run_bad.sh CORE_PERIOD_NS BUILD
set -euo pipefail

core_period=$1
build=$2
mkdir -p "$build"

status=0
python3 scripts/check_latency.py --core-period "$core_period" --out "$build" > "$build/check.log" 2>&1 || status=$?
grep -Ev '^(\+ |([a-z_]+ +)?(PASS|FAIL))' "$build/check.log" || true
grep -E '^([a-z_]+ +)?FAIL' "$build/check.log" | head -n 8 || true

# VERDICT
missed=0
if ! grep -Eq '^check-latency \(rtl\): [0-9]+ passed, [1-9][0-9]* failed' "$build/check.log"; then
  echo "latency_bad: the RTL run did not fail"
  missed=1
fi
for family in rate_a rate_b; do
  if ! grep -q "^FAIL $family: " "$build/check.log"; then
    echo "latency_bad: no failure reported for $family"
    missed=1
  fi
done
if ! grep -Eq '^ls +32 of 32 cases passed' "$build/check.log"; then
  echo "latency_bad: the func_ls cases failed too"
  missed=1
fi

# The same testbench without +core_period_ns and +ls_period_ns
bench=$build/rtl/obj/Vtb_latency
plain=0
if [ -x "$bench" ]; then
  "$bench" +case=tests/latency/rate_a.txt > "$build/no_periods.log" 2>&1 || plain=$?
  if ! grep -q '^LATENCY: 0 passed, 1 failed' "$build/no_periods.log"; then
    echo "latency_bad: the testbench ran without its periods (exit $plain)"
    missed=1
  fi
else
  echo "latency_bad: no testbench at $bench"
  missed=1
fi

if [ "$status" -ne 1 ] || [ "$missed" -ne 0 ]; then
  echo "latency_bad: FAIL (exit $status)"
  exit 1
fi
echo "latency_bad: PASS (the check failed as it must, at Rate A and Rate B alone, and without periods)"
