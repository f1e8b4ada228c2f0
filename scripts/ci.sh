#!/usr/bin/env bash
# Runs every landing check in turn and ends with a pass and fail count
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0
failures=""

check() {
  local name=$1
  shift
  echo "== $name"
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    tail -n 3 "build/ci/$name.log"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    tail -n 40 "build/ci/$name.log"
  fi
}

# Reference model and the checks' own bad inputs
check model-test make model-test
check floorplan-bad-case make check-floorplan-case
check scan-bad-case make check-scan-case
check equivalence-bad-case make equivalence-case
check slack-bad-case make check-slack-case

# Sign-off of the sources: lock, design rules and every bench run
check signoff-function make signoff-function

# Flow at full size, as far as each level goes
check tile-flow make tile
check top-flow make top
check floorplan make check-floorplan
check slack make check-slack
check scan make check-scan
check signoff-early make signoff-early
check equivalence make equivalence

echo "failed checks:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
