#!/bin/sh
# ============================================================================
# expect_fail.sh : passes only when a check fails for the stated reason
# ============================================================================
# usage: expect_fail.sh PATTERN LOG COMMAND...

set -u
pattern=${1:?usage: expect_fail.sh PATTERN LOG COMMAND...}
log=${2:?usage: expect_fail.sh PATTERN LOG COMMAND...}
shift 2

mkdir -p "$(dirname "$log")"
if "$@" > "$log" 2>&1; then
  echo "FAIL expected a failure, but passed: $*"
  exit 1
fi
if ! grep -E "$pattern" "$log"; then
  echo "FAIL failed without '$pattern', see $log"
  exit 1
fi
echo "PASS failed as expected: $*"
