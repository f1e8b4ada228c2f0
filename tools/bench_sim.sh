#!/usr/bin/env bash
# Four-state runs of the testbench in Poppy, one for each line of tests/tb/runs.txt or for the tests named as arguments.
set -euo pipefail
cd "$(dirname "$0")/.."

out=${BENCH_DIR:-build/bench/tb}
period_ns=0.7407
tests/tb/run.sh --files-only

failed=0
while read -r line; do
  [ -z "$line" ] && continue
  name=$(echo "$line" | sed 's/^+//; s/ +/,/g')
  test_name=$(echo "$line" | sed 's/^+test=\([a-z_]*\).*/\1/')
  if [ $# -gt 0 ] && [[ " $* " != *" $test_name "* ]]; then
    continue
  fi
  seed=$(echo "$line" | sed -n 's/.*+seed=\([0-9]*\).*/\1/p')
  log="$out/poppy_$name.log"
  # shellcheck disable=SC2086
  poppy sim --timescale 1ns/1ps -f "$out/files.f" --top karshi_fru_tb --seed "${seed:-1}" $line +period_ns=$period_ns \
    > "$log" 2>&1 || true
  verdict=$(grep -v '^FIGURE ' "$log" | tail -n 1)
  result=$(grep -E '^[0-9]+ passed' "$log" || true)
  # Poppy reports a failed assertion as ERROR and runs on, so a run with +expect_assertion=PATTERN passes
  # only on such a line matching PATTERN with no check failed before it.
  expected=$(echo "$line" | sed -n 's/.*+expect_assertion=\([^ ]*\).*/\1/p')
  if [ -n "$expected" ]; then
    stop=$(grep -m 1 '^ERROR: ' "$log" || true)
    if [ -n "$stop" ] && echo "$stop" | grep -q -E "$expected" &&
       ! sed -n '/^ERROR: /q;p' "$log" | grep -q -E 'CHECK FAIL|RUN STOPPED'; then
      verdict="BENCH PASS"
      result="stopped, as it must, by the assertion: ${stop#ERROR: }"
    else
      verdict="BENCH FAIL"
      result="no assertion matching '$expected'${stop:+, first error: ${stop#ERROR: }}"
      failed=$((failed + 1))
    fi
  elif [ "$verdict" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$log"; then
    verdict="BENCH FAIL"
    failed=$((failed + 1))
  fi
  if grep -q -x -F "$test_name" <(sed -n 's/^\([a-z_]*\) .*/\1/p' tests/tb/misses.txt); then
    if [ "$verdict" = "BENCH FAIL" ]; then
      verdict="LISTED MISS"
      failed=$((failed - 1))
    else
      verdict="BENCH FAIL"
      result="passes, but tests/tb/misses.txt lists it as a miss"
      failed=$((failed + 1))
    fi
  fi
  printf '%-60s %s  %s\n' "$name" "$verdict" "$result"
done < tests/tb/runs.txt

exit $((failed > 0))
