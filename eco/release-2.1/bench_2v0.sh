#!/usr/bin/env bash
# The new replay cases on release 2.0's RTL: the bench must fail on the replays run alone, on the
# records of the corrupted retransmissions that 2.0 leaves unchecked.
# Usage: eco/bench_2v0.sh SOURCE_COPY OUT
set -euo pipefail
src=$1
out=$2
rm -rf "$out" && mkdir -p "$out"

# RTL 2.0 WITH THE NEW CASES
copy=$out/src
mkdir -p "$copy/tests"
cp -r rtl tb model "$copy/"
cp -r tests/cases "$copy/tests/"
for patch in $(ls eco/*.patch | sort); do
  [ "$patch" = eco/history_read.patch ] && continue
  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d "$copy" < "$patch" > /dev/null
done
cmp -s "$copy/tests/cases/replays.txt" "$src/tests/cases/replays.txt" || { echo "bench-2v0: the cases differ from the release's"; exit 1; }
python3 eco/design.py --design design.json --copy "$copy" --src "$copy" --out "$copy/design.json" > /dev/null
sed -e 's|^include = .*|include = ["signoff/unipro_lce.limits.toml"]|' \
    -e "s|^design = .*|design = \"$copy/design.json\"|" signoff/unipro_lce.toml > "$out/bench_2v0.toml"

# BENCH
signoff run "$out/bench_2v0.toml" --only design,bench --out "$out/signoff" > "$out/signoff.log" 2>&1 || true
tail -n 1 "$out/signoff.log"
python3 - "$out/signoff/report.json" <<'PYTHON'
import json
import sys

report = json.load(open(sys.argv[1]))
bench = report["checks"].get("bench")
if not bench:
    sys.exit("bench-2v0: the bench check did not run")
failed = [item["name"] for item in bench["items"] if item["status"] != "pass"]
if len(failed) != 1 or not failed[0].startswith("run/test=replays"):
    sys.exit(f"bench-2v0: expected the replays run alone to fail on RTL 2.0, failed: {failed or 'none'}")
print("bench-2v0: on RTL 2.0 the replays run fails and every other run passes")
PYTHON
grep -h '^MISMATCH' "$out"/signoff/bench/run.test=replays*.log
