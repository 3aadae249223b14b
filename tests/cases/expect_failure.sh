#!/usr/bin/env bash
# passes only where the command fails with the expected message
set -u
pattern="$1"
log="$2"
shift 2
mkdir -p "$(dirname "$log")"
if "$@" > "$log" 2>&1; then
  echo "expected a failure, but the check passed: $*"
  exit 1
fi
if ! grep -E -m 5 "$pattern" "$log"; then
  echo "the check failed without '$pattern' (log $log):"
  tail -20 "$log"
  exit 1
fi
echo "failed as expected: $*"
