#!/usr/bin/env bash
# ============================================================================
# pending_gate.sh : run one own check, holding its result to signoff/pending
# ============================================================================
# Usage: scripts/pending_gate.sh KEY COMMAND [ARGUMENTS...]
# A failing check passes the gate only while KEY has a row in signoff/pending,
# and a listed check that passes fails it, so that the row is removed.
set -u

key=$1
shift
pending=signoff/pending

listed=""
if [ -f "$pending" ]; then
  listed=$(awk -v key="$key" '$1 == key { $1 = ""; sub(/^ +/, ""); print; exit }' "$pending")
fi

"$@"
status=$?

if [ "$status" -eq 0 ] && [ -n "$listed" ]; then
  echo "GATE FAIL $key passes but is listed in $pending: remove the row"
  exit 1
fi
if [ "$status" -ne 0 ] && [ -n "$listed" ]; then
  echo "GATE MISS $key failed (exit $status), listed in $pending: $listed"
  exit 0
fi
if [ "$status" -ne 0 ]; then
  echo "GATE FAIL $key failed (exit $status) and is not listed in $pending"
  exit "$status"
fi
echo "GATE PASS $key"
