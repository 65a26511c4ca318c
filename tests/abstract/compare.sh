#!/usr/bin/env bash
# Usage: tests/abstract/compare.sh SHA256_FILE LEF
set -euo pipefail

expected=$(cut -d' ' -f1 "$1")
[ -s "$2" ] || { echo "abstract: no LEF at $2"; exit 1; }
actual=$(sha256sum < "$2" | cut -d' ' -f1)
if [ "$actual" != "$expected" ]; then
  echo "abstract: $2 has SHA-256 $actual, release 2.1's is $expected"
  exit 1
fi
echo "abstract: $2 equals release 2.1's abstract"
