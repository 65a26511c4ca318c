#!/usr/bin/env bash
# Runs one flow stage unless the content of its inputs and its command are unchanged since the
# last good run. Usage: flow/stage.sh STAMP LOG INPUT... -- COMMAND...
set -euo pipefail

stamp=$1
log=$2
shift 2
inputs=()
while [ "$#" -gt 0 ] && [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
shift
command=("$@")

digest=$( {
  printf '%s\n' "${command[*]}"
  for input in "${inputs[@]}"; do
    printf '%s ' "$input"
    sha256sum < "$input"
  done
} | sha256sum | cut -d' ' -f1 )

name=$(basename "$stamp" .stamp)
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
  echo "$name: inputs unchanged, not run again"
  exit 0
fi

mkdir -p "$(dirname "$stamp")" "$(dirname "$log")"
rm -f "$stamp"
echo "$name: running, log in $log"
if ! "${command[@]}" > "$log" 2>&1; then
  tail -n 20 "$log"
  echo "$name: failed"
  exit 1
fi
echo "$digest" > "$stamp"
