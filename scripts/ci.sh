#!/usr/bin/env bash
# runs every step of the test command and prints one closing count
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    tail -n 4 "build/ci/$name.log"
    echo "--- $name passed"
  else
    failed=$((failed + 1))
    failures+=("$name")
    tail -n 40 "build/ci/$name.log"
    echo "--- $name FAILED"
  fi
}

step model python3 model/test_model.py
step bench-sources make --no-print-directory bench-sources
step function signoff run signoff/tpp.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci-function
step bench-lanes3 make --no-print-directory bench-lanes3
step reset-race make --no-print-directory reset-race
step reset-race-selftest make --no-print-directory reset-race-selftest
step apb-timing make --no-print-directory apb-timing
step apb-timing-selftest make --no-print-directory apb-timing-selftest
step flow make --no-print-directory flow-ci
step early make --no-print-directory early-ci
step floorplan-selftest make --no-print-directory check-floorplan-selftest

if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
