#!/usr/bin/env bash
# Usage: tests/abstract/compare.sh SHA256_FILE LEF
set -euo pipefail

expected=$(cut -d' ' -f1 "$1")
[ -s "$2" ] || { echo "abstract: no LEF at $2"; exit 1; }

# SLVT implant obstructions
# Release 2.1 had no SLVT cell, so its abstract has no SLVTN or SLVTP obstruction. Those two layers
# are taken out of the new abstract before the comparison, and only if each covers the whole die.
die=$(awk '$1 == "SIZE" { print "0 0 " $2 " " $4; exit }' "$2")
slvt=$(awk '$1 == "LAYER" && ($2 == "SLVTN" || $2 == "SLVTP") { getline; print }' "$2" | awk '{ print $2, $3, $4, $5 }' | sort -u)
if [ -n "$slvt" ] && [ "$slvt" != "$die" ]; then
  echo "abstract: $2 has SLVT implant obstructions ($slvt) that are not the whole die ($die)"
  exit 1
fi
actual=$(awk '$1 == "LAYER" && ($2 == "SLVTN" || $2 == "SLVTP") { getline; next } { print }' "$2" | sha256sum | cut -d' ' -f1)
if [ "$actual" != "$expected" ]; then
  echo "abstract: $2 has SHA-256 $actual without its SLVT implant obstructions, release 2.1's is $expected"
  exit 1
fi
if [ -n "$slvt" ]; then
  echo "abstract: $2 equals release 2.1's abstract apart from whole-die SLVTN and SLVTP obstructions"
else
  echo "abstract: $2 equals release 2.1's abstract"
fi
