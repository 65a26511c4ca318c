#!/usr/bin/env bash
# The abstract check must fail on an abstract with a pin on the wrong edge, a pin on the wrong
# layer, a pin in the keep-out, a gap in an obstruction over the keep-out and a missing strap.
# Usage: abstract_bad.sh GOOD_LEF DEF GDS PLATFORM BUILD
set -euo pipefail

good=$1
def=$2
gds=$3
platform=$4
build=$5
mkdir -p "$build"

python3 tests/views/break_abstract.py "$good" "$build/unipro_lce.lef"
status=0
python3 scripts/check_abstract.py --lef "$build/unipro_lce.lef" --def "$def" --gds "$gds" --platform "$platform" \
  > "$build/check.log" || status=$?
cat "$build/check.log"

missed=0
for expected in "pin phy_up_valid\[0\] is M4 .* on the east side in the abstract, .* on the west side in the DEF" \
                "pin trace_valid is M5 .* M4 .* in the GDS" \
                "pin ring_rst_n has a M5 shape .* in the keep-out" \
                "keep-out (0 0 30 30) is open on M3" \
                "supply pin VDD on M9 covers" \
                "supply pins on M9 cover .* in the GDS"; do
  if ! grep -q "$expected" "$build/check.log"; then
    echo "abstract_bad: the check missed: $expected"
    missed=1
  fi
done
if [ "$status" -ne 1 ] || [ "$missed" -ne 0 ]; then
  echo "abstract_bad: FAIL"
  exit 1
fi
echo "abstract_bad: PASS (the check failed as it must)"
