#!/usr/bin/env bash
# The corner-order check must fail on a fast timing model written with the slow corner loaded in
# the same session, beside the typical and slow models of the hand-off, and must name the minimum
# period of a clock. The model check against flat timing passes such a model, since its arcs are
# the fast corner's.
# Usage: corner_order_bad.sh VIEWS FLOW_BUILD FLOW_HOME PNR BUILD
set -euo pipefail

views=$1
flow_build=$2
flow_home=$3
pnr=$4
build=$5
mode=func_ls
rm -rf "$build"
mkdir -p "$build/models"

env FLOW_HOME="$flow_home" FLOW_BUILD="$flow_build" FLOW_THREADS=3 FLOW_MODE=$mode \
  VIEWS_DIR="$views" VIEWS_BAD_MODELS="$build/models" $pnr tests/views/mixed_corner_model.tcl \
  > "$build/mixed_corner_model.log" 2>&1
for corner in typ slow; do
  cp "$views/unipro_lce_${mode}_$corner.lib" "$build/models/"
done
status=0
python3 scripts/check_corner_order.py --views "$build/models" --modes $mode > "$build/check.log" || status=$?
cat "$build/check.log"

if [ "$status" -ne 1 ] || ! grep -q "$mode: core_clk from core_clk minimum_period" "$build/check.log"; then
  echo "corner_order_bad: FAIL (exit $status, or the core_clk minimum period not named)"
  exit 1
fi
echo "corner_order_bad: PASS (the check failed as it must)"
