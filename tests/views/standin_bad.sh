#!/usr/bin/env bash
# The stand-in check must fail on constraints that do not stand alone (the source constraints of
# func_hs, which source the sign-off helper and name pins inside the block, given for the slow
# corner), on a trigger output budget that the block cannot meet (900 ps in place of 550 ps,
# given for the typical corner), and on constraints that leave trace_ready without an input delay
# (given for the fast corner).
# Usage: standin_bad.sh VIEWS FLOW_HOME PNR LOG_CHECK BUILD
set -euo pipefail

views=$1
flow_home=$2
pnr=$3
log_check=$4
build=$5
mkdir -p "$build/sdc"

cat constraints/func_hs.sdc constraints/scan_ports.sdc > "$build/sdc/unipro_lce_func_hs_slow.sdc"
sed 's/{550 - /{900 - /' "$views/unipro_lce_func_hs_typ.sdc" > "$build/sdc/unipro_lce_func_hs_typ.sdc"
grep -v 'set_input_delay .*trace_ready' "$views/unipro_lce_func_hs_fast.sdc" > "$build/sdc/unipro_lce_func_hs_fast.sdc"
status=0
python3 scripts/check_standin.py --views "$views" --sdc-dir "$build/sdc" --flow-home "$flow_home" --pnr "$pnr" \
  --log-check "$log_check" --modes func_hs --corners slow typ fast --out "$build/check" > "$build/check.log" || status=$?
cat "$build/check.log"

missed=0
for expected in "sources another file" "needs the netlist or a helper (get_pins)" \
                "needs the netlist or a helper (at_mean_arrival)" "func_hs typ: trig_out misses setup by" \
                "func_hs fast: trace_ready has a setup arc in the model but no setup check"; do
  if ! grep -qF "$expected" "$build/check.log"; then
    echo "standin_bad: the check missed: $expected"
    missed=1
  fi
done
if [ "$status" -ne 1 ] || [ "$missed" -ne 0 ]; then
  echo "standin_bad: FAIL"
  exit 1
fi
echo "standin_bad: PASS (the check failed as it must)"
