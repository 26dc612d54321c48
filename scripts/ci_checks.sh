#!/usr/bin/env bash
# Checks on every landing
set -u
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failures=()

# Run one step, keep its log and count it
step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  echo "ci: $name started"
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED in $((SECONDS - start)) s, last lines of $log:"
    tail -n 25 "$log" | sed 's/^/    /'
  fi
}

# Run the testbench, mutants and the lock
step function make function

# Show the floorplan check failing on a bad input
step floorplan_check_bad make check-floorplan-bad

# Synthesize both levels and prove them equal to the RTL
step synth make synth
step equiv_pcl_engine make equiv-pcl_engine
step equiv_stewartia_pcl make equiv-stewartia_pcl

# Place both levels at full size
step place_pcl_engine make place-pcl_engine
step floorplan_check make check-floorplan
step place_stewartia_pcl make place-stewartia_pcl

# Judge each level's constraints on its placed layout
step early make early

for name in function early; do
  if [ -f "build/ci/$name.log" ]; then
    grep -E '^SIGNOFF ' "build/ci/$name.log" | sed "s/^/ci: $name verdict: /"
  fi
done

# Print the placement timing of each level
for report in build/pnr/*/reports/ihp-sg13g2/*/base/3_place_timing.rpt; do
  [ -f "$report" ] && echo "ci: $(basename "$(dirname "$(dirname "$report")")") $(grep -m1 -i 'worst slack' "$report")"
done

if [ "$failed" -gt 0 ]; then
  echo "ci: failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
