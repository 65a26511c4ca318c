#!/usr/bin/env bash
# Fails when a stage log shows a constraint that matched nothing, as the router's timer reports it.
set -euo pipefail

status=0
for log in "$@"; do
  if grep -E '\[WARNING STA-[0-9]+\] .* not found\.|does nothing: one of its lists is empty' "$log"; then
    echo "$log: a constraint matches nothing"
    status=1
  fi
done
exit $status
