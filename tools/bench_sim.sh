#!/usr/bin/env bash
# Four-state runs of the testbench in Poppy, one for each line of tests/tb/runs.txt or for the tests named as arguments.
# With --random-start the design starts from a random two-state value instead of 0.
set -euo pipefail
cd "$(dirname "$0")/.."

random_start=0
if [ "${1:-}" = "--random-start" ]; then
  random_start=1
  shift
fi

POPPY=${POPPY:-poppy}
threads=${SIMULATION_THREADS:-4}
out=${BENCH_DIR:-build/bench/tb}
period_ns=0.7407
tests/tb/run.sh --files-only

failed=0
missed=0
while read -r line; do
  [ -z "$line" ] && continue
  name=$(echo "$line" | sed 's/^+//; s/ +/,/g')
  test_name=$(echo "$line" | sed 's/^+test=\([a-z_]*\).*/\1/')
  if [ $# -gt 0 ] && [[ " $* " != *" $test_name "* ]]; then
    continue
  fi
  seed=$(echo "$line" | sed -n 's/.*+seed=\([0-9]*\).*/\1/p')
  log="$out/poppy_$name.log"
  # Registers and memories start at 0, as in Verilator's runs
  start_state=(--x-initial 0)
  if [ "$random_start" -eq 1 ]; then
    log="$out/poppy_random_$name.log"
    start_state=(--two-state="random:${seed:-1}" --two-state-module karshi_fru)
  fi
  start=$(date +%s.%N)
  status=0
  # shellcheck disable=SC2086
  "$POPPY" sim --timescale 1ns/1ps -f "$out/files.f" --top karshi_fru_tb --seed "${seed:-1}" "${start_state[@]}" \
    --threads "$threads" --build-threads "$threads" $line +period_ns=$period_ns > "$log" 2>&1 || status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -v -E '^FIGURE |^poppy: ' "$log" | tail -n 1)
  if [ "$random_start" -eq 1 ]; then
    name="$name (random start)"
  fi
  result=$(grep -E '^[0-9]+ passed' "$log" || true)

  # Poppy reports a failed assertion as ERROR and runs on, so a run with +expect_assertion=PATTERN passes
  # only on such a line matching PATTERN with no check failed before it.
  expected=$(echo "$line" | sed -n 's/.*+expect_assertion=\([^ ]*\).*/\1/p')
  if [ -n "$expected" ]; then
    stop=$(grep -m 1 -A 1 '^ERROR: ' "$log" | tr -s ' \n' ' ' || true)
    if [ -n "$stop" ] && echo "$stop" | grep -q -E "$expected" &&
       ! sed -n '/^ERROR: /q;p' "$log" | grep -q -E 'CHECK FAIL|RUN STOPPED'; then
      verdict="BENCH PASS"
      result="stopped, as it must, by the assertion: ${stop#ERROR: }"
    else
      verdict="BENCH FAIL"
      result="no assertion matching '$expected'${stop:+, first error: ${stop#ERROR: }}"
      failed=$((failed + 1))
    fi
  elif [ "$verdict" != "BENCH PASS" ] || [ "$status" -ne 0 ] || grep -q -E 'BENCH FAIL|^ERROR|^FATAL' "$log"; then
    verdict="BENCH FAIL"
    failed=$((failed + 1))
  fi

  # A listed miss must still fail, and a listed run that passes fails the suite until its line goes
  if grep -q -x -F "$test_name" <(sed -n 's/^\([a-z_]*\) .*/\1/p' tests/tb/misses.txt); then
    if [ "$verdict" = "BENCH FAIL" ]; then
      verdict="LISTED MISS"
      failed=$((failed - 1))
      missed=$((missed + 1))
    else
      verdict="BENCH FAIL"
      result="passes, but tests/tb/misses.txt lists it as a miss"
      failed=$((failed + 1))
    fi
  fi
  printf '%-60s %-11s %6.1f s  %s\n' "$name" "$verdict" "$seconds" "$result"
  grep '^FIGURE ' "$log" || true
done < tests/tb/runs.txt

echo "$failed failed, $missed listed misses (tests/tb/misses.txt)"
exit $((failed > 0))
