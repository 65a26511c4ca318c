#!/usr/bin/env bash
set -euo pipefail

for tool in signoff gatesyn laypnr openroad poppy eqcheck verilator klayout; do
  command -v "$tool" >/dev/null || { echo "require: $tool is not installed"; exit 1; }
done
