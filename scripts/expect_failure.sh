#!/usr/bin/env bash
# Runs a check on a broken input: it must fail, and print each given pattern.
# Usage: expect_failure.sh LOG PATTERN... -- COMMAND...
set -u
log=$1
shift
patterns=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  patterns+=("$1")
  shift
done
shift

"$@" > "$log" 2>&1
status=$?
if [ $status -eq 0 ]; then
  echo "FAIL $(basename "$log" .log): the check passed a broken input (see $log)"
  exit 1
fi
for pattern in "${patterns[@]}"; do
  if ! grep -qE -- "$pattern" "$log"; then
    echo "FAIL $(basename "$log" .log): no line matches '$pattern' (see $log)"
    exit 1
  fi
done
echo "PASS $(basename "$log" .log): failed as it should (exit $status)"
grep -E -- "$(IFS='|'; echo "${patterns[*]}")" "$log" | sed 's/^/    /' | cut -c1-220
