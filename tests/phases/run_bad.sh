#!/usr/bin/env bash
# The phase test must fail on a core period whose ls_clk phases fall under the 1.7 ns bar, in the
# RTL run and the netlist run, and every failure it reports must be a short phase of ls_clk.
# Usage: run_bad.sh NETLIST SDF CORE_PERIOD_NS BUILD
set -euo pipefail

netlist=$1
sdf=$2
core_period=$3
build=$4
mkdir -p "$build"

status=0
python3 scripts/check_phases.py --netlist "$netlist" --sdf "$sdf" --core-period "$core_period" --label bad \
  --out "$build" > "$build/check.log" 2>&1 || status=$?
grep -v '^+ ' "$build/check.log" | grep -v '^FAIL' || true
grep '^FAIL' "$build/check.log" | head -n 8 || true

# VERDICT
missed=0
for variant in rtl bad; do
  if ! grep -Eq "^check-phases \($variant\): [0-9]+ passed, [1-9][0-9]* failed" "$build/check.log"; then
    echo "phases_bad: the $variant run did not fail"
    missed=1
  fi
done
for direction in dn up; do
  if ! grep -Eq "^FAIL $direction: ls (high|low) phase of " "$build/check.log"; then
    echo "phases_bad: no short ls_clk phase reported for $direction"
    missed=1
  fi
done
others=$(grep '^FAIL' "$build/check.log" | grep -Ev '^FAIL (dn|up): ls (high|low) phase of ' || true)
if [ -n "$others" ]; then
  echo "phases_bad: failures other than short ls_clk phases:"
  echo "$others" | head -n 5
  missed=1
fi
if [ "$status" -ne 1 ] || [ "$missed" -ne 0 ]; then
  echo "phases_bad: FAIL (exit $status)"
  exit 1
fi
echo "phases_bad: PASS (the check failed as it must, on short ls_clk phases alone)"
