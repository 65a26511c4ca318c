#!/usr/bin/env bash
# The model check must fail on a timing model written with ideal clocks, whose arcs leave out the
# block's clock insertion.
# Usage: liberty_bad.sh VIEWS FLOW_BUILD FLOW_HOME PNR LOG_CHECK BUILD
set -euo pipefail

views=$1
flow_build=$2
flow_home=$3
pnr=$4
log_check=$5
build=$6
mkdir -p "$build"

env FLOW_HOME="$flow_home" FLOW_BUILD="$flow_build" FLOW_THREADS=3 FLOW_MODE=func_hs FLOW_CORNER=slow \
  VIEWS_DIR="$views" VIEWS_BAD_MODELS="$build/models" $pnr tests/views/ideal_model.tcl > "$build/ideal_model.log" 2>&1
status=0
python3 scripts/check_liberty.py --views "$views" --models "$build/models" --flow-build "$flow_build" \
  --flow-home "$flow_home" --pnr "$pnr" --log-check "$log_check" --threads 3 --modes func_hs --corners slow \
  --out "$build/check" > "$build/check.log" || status=$?
cat "$build/check.log"

missed=0
for expected in "func_hs slow: trace_ready hold differs by" "func_hs slow: trig_out setup differs by" \
                "func_hs slow: phy_dn_data0\[[0-9]*\] hold differs by"; do
  if ! grep -q "$expected" "$build/check.log"; then
    echo "liberty_bad: the check missed: $expected"
    missed=1
  fi
done
if [ "$status" -ne 1 ] || [ "$missed" -ne 0 ]; then
  echo "liberty_bad: FAIL"
  exit 1
fi
echo "liberty_bad: PASS (the check failed as it must)"
