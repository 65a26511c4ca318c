#!/usr/bin/env bash
# The case generator must refuse the directed case when a back-pressure episode leaves its
# measurement window.
# Usage: run.sh [BUILD]
set -euo pipefail

build=${1:-build/cases_bad}
mkdir -p "$build"
rm -f "$build/directed.txt"

status=0
python3 tests/cases_bad/misplaced_episode.py --out "$build" directed > "$build/gen_cases.log" 2>&1 || status=$?
cat "$build/gen_cases.log"

expected="case directed: episode READY [0-9]* [0-9]* .* outside its measurement window afc16_capture_pct_250"
if [ "$status" -eq 0 ] || ! grep -q "$expected" "$build/gen_cases.log"; then
  echo "cases_bad: FAIL"
  exit 1
fi
if [ -e "$build/directed.txt" ]; then
  echo "cases_bad: FAIL (the refused case was written)"
  exit 1
fi
echo "cases_bad: PASS (the generator refused the case as it must)"
