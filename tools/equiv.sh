#!/usr/bin/env bash
# Proves the netlist after global placement and scan stitching equal to the RTL in two jobs: the
# RTL against the synthesized netlist, guided by the synthesis hints, and that netlist against the
# placed one. Both compare from the reset on. scan_en is held low and the scan outputs are taken off
# every side. A single job from the RTL to the placed netlist paired too few registers and ended
# without a proof. Usage: tools/equiv.sh BUILD TOP "RTL FILES" THREADS
set -euo pipefail

build=$1
top=$2
rtl=$3
threads=$4
libs=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
budget=${EQUIV_BUDGET_S:-1200}

# The checker refuses paths through links and inputs in its own folder, so it runs in the real
# folder with its inputs one level down.
work=$(realpath -m "$build/equiv")
rm -rf "$work"
mkdir -p "$work/in"

lib_args=()
lib_list=()
for vt in RVT LVT SLVT; do
  for lib in "$libs"/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*; do
    lib_args+=(--lib "$lib")
    lib_list+=("'$lib'")
  done
done
for macro in fakeram_256x64 fakeram7_128x64 fakeram_32x46 fakeram_256x128; do
  lib_args+=(--lib "$libs/$macro.lib")
  lib_list+=("'$libs/$macro.lib'")
done
liberty=$(IFS=,; echo "${lib_list[*]}")

# REFERENCE
# shellcheck disable=SC2086
gatesyn ref --top "$top" "${lib_args[@]}" --remove-port scan_out --threads "$threads" \
  -o "$work/in/ref.v" $rtl > "$work/ref.log" 2>&1

# NETLISTS WITHOUT SCAN OUTPUTS
strip_scan_outputs() {
  python3 - "$1" "$2" <<'PY'
import re
import sys
text = open(sys.argv[1]).read()
text = re.sub(r"\boutput\s+\[7:0\]\s+scan_out\s*;", "wire [7:0] scan_out;", text)
head, rest = text.split(";", 1)
head = re.sub(r",\s*scan_out\b", "", head)
head = re.sub(r"\bscan_out\s*,", "", head)
open(sys.argv[2], "w").write(head + ";" + rest)
PY
}
strip_scan_outputs "$build/synth/$top.v" "$work/in/synth.v"
strip_scan_outputs "$build/gp.v" "$work/in/placed.v"
cp -r "$build/synth/hints" "$work/in/hints"

# JOBS
# The RTL reads past the ends of a few arrays, where simulation gives x, so an x of the golden may
# take any value. Registers without a reset may power up as the proof needs.
cat > "$work/synthesis.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/synth.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$liberty]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['core_clk', 'ls_clk', 'wclk_dn', 'wclk_up', 'ring_clk']
control_rule: off
clock_gates: as_enables
reset: {rst_n: 0, ring_rst_n: 0}
reset_cycles: 4
unset_registers: chosen_after_reset
hints: ['in/hints']
threads: $threads
budget_wall_s: $budget
report_json: 'synthesis.json'
log_file: 'synthesis.log'
YAML

cat > "$work/layout.yaml" <<YAML
input_paths: ['in/synth.v', 'in/placed.v']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$liberty]
mode: replace
clock: ['core_clk', 'ls_clk', 'wclk_dn', 'wclk_up', 'ring_clk']
control_rule: off
constants: {scan_en: 0}
reset: {rst_n: 0, ring_rst_n: 0}
reset_cycles: 4
threads: $threads
budget_wall_s: $budget
report_json: 'layout.json'
log_file: 'layout.log'
YAML

cd "$work"
failed=0
for job in layout synthesis; do
  status=0
  eqcheck --config $job.yaml > $job.run 2>&1 || status=$?
  grep -h "Verdict" $job.run | tail -n 1
  if [ "$status" -ne 0 ]; then
    echo "equiv: $job not proved (exit $status), see $work/$job.run"
    failed=1
  fi
done
if [ "$failed" -ne 0 ]; then
  exit 1
fi
echo "equiv: proved"
