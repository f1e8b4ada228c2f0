#!/usr/bin/env bash
# Runs every landing check and ends with a pass and fail count. The
# sources' sign-off and the layout run side by side, 4 threads each.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci

check() {
  local lane=$1 name=$2
  shift 2
  echo "== $name"
  if "$@" > "build/ci/$name.log" 2>&1; then
    echo "$name" >> "build/ci/$lane.passed"
    tail -n 3 "build/ci/$name.log"
  else
    echo "$name" >> "build/ci/$lane.failed"
    tail -n 40 "build/ci/$name.log"
  fi
}

# Reference model, unit benches, the testbench, the layout checks' bad
# inputs and the sources' sign-off
function_lane() {
  check function model-test make model-test
  check function plan-unit make plan-unit-case
  check function tile-unit make tile-unit
  check function bench make bench
  check function bench-status-bad-case make bench-status-case
  check function floorplan-bad-case make check-floorplan-case
  check function scan-bad-case make check-scan-case
  check function equivalence-bad-case make equivalence-case
  check function slack-bad-case make check-slack-case
  check function signoff-function make signoff-function
}

# Flow at full size through detailed routing, then the checks of its
# result; the simulations share the cell models built here
layout_lane() {
  check layout tile-flow make tile
  check layout top-flow make top
  check layout floorplan make check-floorplan
  check layout floorplan-spares-bad-case make check-floorplan-spares-case
  check layout slack make check-slack
  check layout scan make check-scan
  check layout scan-sim make scan-sim
  check layout scan-sim-bad-case make scan-sim-case
  check layout reset-sim make reset-sim
  check layout reset-sim-bad-case make reset-sim-case
  check layout regfile-timing make check-regfile-timing
  check layout regfile-timing-bad-case make check-regfile-timing-case
  check layout handoff make handoff
  check layout handoff-bad-cases make check-handoff-cases
  check layout metal-eco-bad-case make metal-eco-case
  check layout signoff-early make signoff-early
  check layout equivalence make equivalence
}

rm -f build/ci/*.passed build/ci/*.failed
function_lane > build/ci/function.out 2>&1 &
function_pid=$!
layout_lane > build/ci/layout.out 2>&1 &
layout_pid=$!
wait $function_pid
wait $layout_pid
cat build/ci/function.out build/ci/layout.out

passed=$(cat build/ci/*.passed 2>/dev/null | wc -l)
failed=$(cat build/ci/*.failed 2>/dev/null | wc -l)
echo "failed checks: $(cat build/ci/*.failed 2>/dev/null | tr '\n' ' ')"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq 27 ]
