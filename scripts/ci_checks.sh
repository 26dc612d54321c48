#!/usr/bin/env bash
# Checks on every landing
set -u
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
missed=0
failures=()

# Read the listed misses, the rows of the pending list keyed ci:STEP
declare -A listed
while read -r key reason; do
  case "$key" in
    ci:*) listed[${key#ci:}]=$reason ;;
  esac
done < signoff/pending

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
    if [ -n "${listed[$name]:-}" ]; then
      echo "ci: $name passed although it is listed as a miss; take its row off signoff/pending"
    fi
  elif [ -n "${listed[$name]:-}" ]; then
    missed=$((missed + 1))
    echo "ci: $name FAILED in $((SECONDS - start)) s, a listed miss: ${listed[$name]}"
    tail -n 8 "$log" | sed 's/^/    /'
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED in $((SECONDS - start)) s, last lines of $log:"
    tail -n 25 "$log" | sed 's/^/    /'
  fi
}

# Run the testbench, coverage, mutants and the lock
step function make function

# Run the bench in the simulator with the bound checkers and monitors, and show each failing on bad RTL
step bench_sim make bench-sim
step write_hold_bad make write-hold-bad
step engine_monitor_bad make engine-monitor-bad
step window_hold_bad make window-hold-bad
step status_window_bad make status-window-bad

# Show the engine floorplan check failing on a bad input
step floorplan_check_bad make check-floorplan-bad
step lef_pins_bad make check-lef-pins-bad

# Synthesize both levels and prove them equal to the RTL
step synth make synth
step equiv_pcl_engine make equiv-pcl_engine
step equiv_stewartia_pcl make equiv-stewartia_pcl

# Lay out both levels to GDS and prove the routed netlists equal to the RTL
step layout_pcl_engine make layout-pcl_engine
step equiv_final_pcl_engine make equiv-final-pcl_engine
step floorplan_check make check-floorplan
# The top's detailed route runs its full course, as in make signoff, so that a
# landing lays out the same top as the runs that the documents cite
step layout_stewartia_pcl make layout-stewartia_pcl
step spine_tracks make check-spine-tracks
step spine_tracks_bad make check-spine-tracks-bad
step equiv_final_stewartia_pcl make equiv-final-stewartia_pcl

# Judge each level's constraints on its placed layout
step early make early

# Run the own checks on the layouts, and show each failing on a bad input
step top_floorplan_check make check-top-floorplan
step top_floorplan_check_bad make check-top-floorplan-bad
step hold_buffers make check-hold-buffers
step hold_buffers_bad make check-hold-buffers-bad
step scan_shift make scan-shift
step scan_shift_bad make scan-shift-bad
step four_state make four-state FOUR_STATE_SOURCE=layout
step four_state_bad make four-state-bad FOUR_STATE_SOURCE=layout
step flat_timing make flat-timing
step flat_timing_bad make flat-timing-bad
step clock_report make clock-report
step clock_report_bad make clock-report-bad
step htree make check-htree
step htree_bad make check-htree-bad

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
echo "ci: $passed passed, $missed listed misses, $failed failed"
[ "$failed" -eq 0 ]
