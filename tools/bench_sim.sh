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
  if [ "$verdict" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$log"; then
    verdict="BENCH FAIL"
    failed=$((failed + 1))
  fi
  printf '%-60s %s  %s\n' "$name" "$verdict" "$(grep -E '^[0-9]+ passed' "$log" || true)"
done < tests/tb/runs.txt

exit $((failed > 0))
