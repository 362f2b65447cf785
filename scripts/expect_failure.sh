#!/bin/bash
# Expected failure of a check

set -uo pipefail
name=$1
expected=$2
shift 2
log=build/tests/$name.log
mkdir -p build/tests

# Run the check on its bad input, which it must refuse for the expected reason
echo "case $name: expecting a failure with '$expected'"
if "$@" > "$log" 2>&1; then
  echo "case $name: the check passed a bad input, see $log"
  exit 1
fi
if ! grep -q -- "$expected" "$log"; then
  tail -n 20 "$log"
  echo "case $name: the check failed, but not with '$expected', see $log"
  exit 1
fi
echo "case $name: failed as expected"
