#!/usr/bin/env bash
# The floorplan check must fail on a layout with a turned macro, a cell in the keep-out, a pin on
# the wrong edge, a chain that does not reach its output, a memory without vias to the grid and a
# scan flop taken off its chain, which it must name.
# Usage: run.sh GOOD_DEF [BUILD]
set -euo pipefail

good=$1
build=${2:-build/flow/floorplan_bad}
lef_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef
mkdir -p "$build"

python3 tests/floorplan_bad/break_layout.py "$good" "$build/placed.def" | tee "$build/break.log"
flop=$(sed -n 's/^FLOP //p' "$build/break.log")
status=0
python3 scripts/check_floorplan.py --def "$build/placed.def" --settings flow/settings.tcl \
  --lef-dir "$lef_dir" --floorplan-def "$(dirname "$good")/floorplan.def" > "$build/check.log" || status=$?
cat "$build/check.log"

missed=0
for expected in "u_hist_up.* is N, not FS" "TAPCELL\|lies in the keep-out" "pin phy_up_valid\[0\] .* on the east side" \
                "chain 3 does not reach scan_out\[3\]" "u_hist_dn.* supply pins have fewer than"; do
  if ! grep -q "$expected" "$build/check.log"; then
    echo "floorplan_bad: the check missed: $expected"
    missed=1
  fi
done
if [ -z "$flop" ] || ! grep -qF "FAIL scan flop $flop is on no chain" "$build/check.log"; then
  echo "floorplan_bad: the check did not name the scan flop taken off its chain ($flop)"
  missed=1
fi
if [ "$status" -eq 0 ] || [ "$missed" -ne 0 ]; then
  echo "floorplan_bad: FAIL"
  exit 1
fi
echo "floorplan_bad: PASS (the check failed as it must)"
