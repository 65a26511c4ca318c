#!/usr/bin/env bash
# Usage: tests/power/window.sh CONFIG BUILD [FROM_NS TO_NS]
set -euo pipefail

config=$1
build=$2
mkdir -p "$build"

# CONFIGURED WINDOW
read -r from_ns to_ns < <(python3 - "$config" <<'PYTHON'
import sys
import tomllib
power = tomllib.load(open(sys.argv[1], "rb")).get("power", {})
if "from_ns" not in power or "to_ns" not in power:
    sys.exit("window: the configuration sets no [power] from_ns and to_ns")
print(power["from_ns"], power["to_ns"])
PYTHON
)
from_ns=${3:-$from_ns}
to_ns=${4:-$to_ns}

# WORKLOAD RUN WITH THE PROBE
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
  -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$build/obj" --top-module tb_unipro_lce -o bench -j "${THREADS:-4}" -Irtl -Isim \
  -v "$models/asap7sc7p5t_SEQ_RVT_TT_220101.v" -v "$models/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" \
  -v "$models/asap7sc7p5t_AO_RVT_TT_201020.v" -v "$models/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
  $rtl sim/fakeram_256x64.sv sim/fakeram7_128x64.sv sim/fakeram_32x46.sv sim/fakeram_256x128.sv \
  tb/tb_unipro_lce.sv tests/power/window_probe.sv > "$build/build.log" 2>&1 || { tail -n 20 "$build/build.log"; exit 1; }
"$build/obj/bench" +test=workload +period_ns=0.8695 > "$build/run.log" 2>&1 || { tail -n 20 "$build/run.log"; exit 1; }
grep -q '^BENCH PASS' "$build/run.log" || { echo "window: the workload run did not pass"; exit 1; }

# COMPARE
first=$(awk '$1 == "WINDOW" && $2 == "first_word_ns" { print $3 }' "$build/run.log")
last=$(awk '$1 == "WINDOW" && $2 == "last_record_ns" { print $3 }' "$build/run.log")
records=$(awk '$1 == "WINDOW" && $2 == "records" { print $3 }' "$build/run.log")
[ -n "$first" ] && [ -n "$last" ] && [ -n "$records" ] || { echo "window: the probe printed no window"; exit 1; }
echo "window: first PHY word at $first ns, last of $records records leaves at $last ns; configured $from_ns to $to_ns ns"
python3 - "$first" "$last" "$from_ns" "$to_ns" <<'PYTHON'
import sys
first, last, start, end = map(float, sys.argv[1:])
# The configured window starts at most 1 ns before the first word and ends within 1 ns after the last record.
if not (first - 1.0 <= start <= first and last <= end <= last + 1.0):
    sys.exit("window: the configured window does not match the workload run")
PYTHON
