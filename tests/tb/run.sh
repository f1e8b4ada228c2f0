#!/usr/bin/env bash
# Build the testbench once with Verilator and run every line of tests/tb/runs.txt, or the tests named as arguments.
# With --files-only it writes the file list and stops.
set -euo pipefail
cd "$(dirname "$0")/../.."

out=${BENCH_DIR:-build/bench/tb}
period_ns=0.7407
stdcell=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
cells="$stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v $stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
mkdir -p "$out"

# Packages first, then the rest of the RTL, the macro models, the kit's clock gate and tie cells and the bench
{
  ls rtl/*_pkg.sv rtl/*/*_pkg.sv 2>/dev/null || true
  ls rtl/*.sv rtl/*/*.sv | grep -v '_pkg\.sv$'
  ls sim/macros/*.sv 2>/dev/null || true
  printf '%s\n' $cells
  cat tests/tb/bench.f
} > "$out/files.f"

if [ "${1:-}" = "--files-only" ]; then
  exit 0
fi

verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module karshi_fru_tb \
  -f "$out/files.f" -Mdir "$out/obj" -o karshi_fru_tb -j 4 > "$out/build.log" 2>&1 \
  || { tail -n 30 "$out/build.log"; exit 1; }

failed=0
missed=0
while read -r line; do
  [ -z "$line" ] && continue
  name=$(echo "$line" | sed 's/^+//; s/ +/,/g')
  test_name=$(echo "$line" | sed 's/^+test=\([a-z_]*\).*/\1/')
  if [ $# -gt 0 ] && [[ " $* " != *" $test_name "* ]]; then
    continue
  fi
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$out/obj/karshi_fru_tb" $line +period_ns=$period_ns > "$out/$name.log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -v -E '^- ' "$out/$name.log" | grep -v '^FIGURE ' | tail -n 1)
  result=$(grep -E '^[0-9]+ passed' "$out/$name.log" || true)
  # A run with +expect_assertion=PATTERN passes only if an RTL assertion matching PATTERN stops it, with
  # no check failed before it.
  expected=$(echo "$line" | sed -n 's/.*+expect_assertion=\([^ ]*\).*/\1/p')
  if [ -n "$expected" ]; then
    stop=$(grep -m 1 -E '%Error: .*Assertion failed' "$out/$name.log" || true)
    if [ -n "$stop" ] && echo "$stop" | grep -q -E "$expected" &&
       ! sed -n '/%Error: .*Assertion failed/q;p' "$out/$name.log" | grep -q -E 'CHECK FAIL|RUN STOPPED|BENCH'; then
      verdict="BENCH PASS"
      result="stopped, as it must, by the assertion: ${stop#*Assertion failed in }"
    else
      verdict="BENCH FAIL"
      result="did not stop at an assertion matching '$expected'${stop:+, stopped by: ${stop#*Assertion failed in }}"
      failed=$((failed + 1))
    fi
  elif [ "$verdict" != "BENCH PASS" ] || grep -q -E 'BENCH FAIL|%Error|%Fatal' "$out/$name.log"; then
    verdict="BENCH FAIL"
    failed=$((failed + 1))
  fi
  # A run listed in tests/tb/misses.txt is a known miss: it must still
  # fail, and a listed run that passes fails the suite until its line goes.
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
  grep '^FIGURE ' "$out/$name.log" || true
done < tests/tb/runs.txt

echo "$failed failed, $missed listed misses (tests/tb/misses.txt)"
exit $((failed > 0))
