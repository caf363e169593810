#!/bin/bash
# Runs the landing checks one after another and prints a pass/fail count.
set -u
cd "$(dirname "$0")/.."

steps=(
  "bench-top"
  "bench-slice"
  "xcheck"
  "xcheck-selftest"
  "place-slice"
  "equiv-placed-slice"
  "early-slice"
  "early-top"
  "check-floorplan"
  "check-floorplan-selftest"
)

passed=0
failed=0
failures=()
mkdir -p build/ci
for step in "${steps[@]}"; do
  start=$(date +%s)
  if make --no-print-directory "$step" > "build/ci/$step.log" 2>&1; then
    passed=$((passed + 1))
    verdict=PASS
  else
    failed=$((failed + 1))
    failures+=("$step")
    verdict=FAIL
  fi
  echo "$verdict $step ($(( $(date +%s) - start )) s)"
  grep -h "^SIGNOFF " "build/ci/$step.log" | tail -1
  if [ "$verdict" = FAIL ]; then
    tail -n 30 "build/ci/$step.log"
  fi
done

echo "${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
