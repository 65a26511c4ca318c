#!/bin/bash
set -euo pipefail
out=""
top=""
files=""
threads=4
options=()
while [ $# -gt 0 ]; do
  case "$1" in
    --out) out=$2; shift 2 ;;
    --top) top=$2; shift 2 ;;
    --files) files=$2; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    --sdf) options+=(-sdf "max:$2"); shift 2 ;;
    --sdf-min) options+=(-sdf "min:$2"); shift 2 ;;
    --no-specify) options+=(-nospecify); shift ;;
    --random-start) options+=(-initreg "random:$2"); shift 2 ;;
    --) shift; break ;;
    *) echo "sim.sh: unknown option $1" >&2; exit 2 ;;
  esac
done
mkdir -p "$out"
exec poppy sim -f "$files" --top "$top" --seed 1 --timescale 1ns/1ps --threads "$threads" \
  --build-threads "$threads" --cache "$out/cache" "${options[@]}" "$@"
