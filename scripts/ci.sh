#!/bin/bash
# Runs the landing checks in three lanes side by side and prints a pass/fail count.
set -u
cd "$(dirname "$0")/.."

# LANES
# The two benches take most of the time, so each has a lane, and the layout
# steps run in the third. The 16-class top's synthesis, banned-cell check,
# early check and bench take the fourth. Threads: 7 + 5 for the benches, since
# the top's is the longest lane, 4 for the layout lane's checks (placement keeps
# its own eight), 2 for the 16-class top.
lane_top=("bench-top")
lane_slice=("bench-slice" "xcheck" "xcheck-selftest")
lane_layout=("place-slice" "equiv-placed-slice" "early-slice" "early-top" "check-floorplan" "check-floorplan-selftest")
lane_top16=("check-banned-top16" "check-banned-selftest" "early-top16" "bench-top16")

mkdir -p build/ci
rm -f build/ci/*.verdict

run_lane() {
  local jobs=$1
  shift
  local step
  for step in "$@"; do
    local start
    start=$(date +%s)
    if make --no-print-directory BENCH_JOBS="$jobs" "$step" > "build/ci/$step.log" 2>&1; then
      echo "PASS $(( $(date +%s) - start ))" > "build/ci/$step.verdict"
    else
      echo "FAIL $(( $(date +%s) - start ))" > "build/ci/$step.verdict"
    fi
  done
}

begin=$(date +%s)
run_lane 7 "${lane_top[@]}" &
run_lane 5 "${lane_slice[@]}" &
run_lane 4 "${lane_layout[@]}" &
run_lane 2 "${lane_top16[@]}" &
wait

# SUMMARY
passed=0
failed=0
for step in "${lane_top[@]}" "${lane_slice[@]}" "${lane_layout[@]}" "${lane_top16[@]}"; do
  if [ -f "build/ci/$step.verdict" ]; then
    read -r verdict seconds < "build/ci/$step.verdict"
  else
    verdict=FAIL
    seconds=0
  fi
  echo "$verdict $step ($seconds s)"
  grep -h "^SIGNOFF " "build/ci/$step.log" 2>/dev/null | tail -1
  if [ "$verdict" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    tail -n 30 "build/ci/$step.log" 2>/dev/null
  fi
done

echo "${passed} passed, ${failed} failed in $(( $(date +%s) - begin )) s"
[ "$failed" -eq 0 ]
