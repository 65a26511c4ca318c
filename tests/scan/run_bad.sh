#!/usr/bin/env bash
# The scan check must fail on a netlist with one scan flop taken off its chain and name that flop,
# with no other failure, so that the spare flops and the shortened chain still pass.
# Usage: run_bad.sh NETLIST [BUILD]
set -euo pipefail

netlist=$1
build=${2:-build/checks/scan_bad}
mkdir -p "$build"

python3 tests/scan/break_chain.py --netlist "$netlist" --out "$build/unipro_lce.v" | tee "$build/break.log"
flop=$(sed -n 's/^FLOP //p' "$build/break.log")

status=0
python3 scripts/check_scan.py --netlist "$build/unipro_lce.v" --out "$build/check" > "$build/check.log" 2>&1 || status=$?
cat "$build/check.log"

missed=0
named="FAIL scan flop $flop is on no chain"
if [ -z "$flop" ] || ! grep -qxF "$named" "$build/check.log"; then
  echo "scan_bad: the check did not name $flop"
  missed=1
fi
if grep '^FAIL' "$build/check.log" | grep -vxF "$named"; then
  echo "scan_bad: the check failed for another reason as well"
  missed=1
fi
if [ "$status" -eq 0 ] || [ "$missed" -ne 0 ]; then
  echo "scan_bad: FAIL"
  exit 1
fi
echo "scan_bad: PASS (the check failed as it must and named $flop)"
