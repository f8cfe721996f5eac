#!/bin/sh
# Expected failure of one check

name=$1
pattern=$2
log=$3
shift 3
mkdir -p "$(dirname "$log")"
echo "checks-selftest: $name, expected to fail"

# Run the check on its bad input
if "$@" > "$log" 2>&1; then
  tail -n 20 "$log"
  echo "checks-selftest: FAIL $name passed on a bad input (log $log)"
  exit 1
fi

# It must fail for the reason given, not for another
if ! grep -q -- "$pattern" "$log"; then
  tail -n 20 "$log"
  echo "checks-selftest: FAIL $name failed without '$pattern' (log $log)"
  exit 1
fi
grep -- "$pattern" "$log" | head -n 3
echo "checks-selftest: PASS $name failed as expected"
