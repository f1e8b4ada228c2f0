#!/usr/bin/env bash
# Build the testbench once with Verilator and run every line of tests/tb/runs.txt, or the tests named as arguments.
# With --files-only it writes the file list and stops.
set -euo pipefail
cd "$(dirname "$0")/../.."

out=${BENCH_DIR:-build/bench/tb}
period_ns=0.7407
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p "$out"

# Packages first, then the rest of the RTL, the macro models, the kit's sequential cells and the bench
{
  ls rtl/*_pkg.sv rtl/*/*_pkg.sv 2>/dev/null || true
  ls rtl/*.sv rtl/*/*.sv | grep -v '_pkg\.sv$'
  ls sim/macros/*.sv 2>/dev/null || true
  echo "$cells"
  cat tests/tb/bench.f
} > "$out/files.f"

if [ "${1:-}" = "--files-only" ]; then
  exit 0
fi

verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module karshi_fru_tb \
  -f "$out/files.f" -Mdir "$out/obj" -o karshi_fru_tb -j 4 > "$out/build.log" 2>&1 \
  || { tail -n 30 "$out/build.log"; exit 1; }

failed=0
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
  if [ "$verdict" != "BENCH PASS" ] || grep -q -E 'BENCH FAIL|%Error|%Fatal' "$out/$name.log"; then
    verdict="BENCH FAIL"
    failed=$((failed + 1))
  fi
  printf '%-60s %-11s %6.1f s  %s\n' "$name" "$verdict" "$seconds" "$(grep -E '^[0-9]+ passed' "$out/$name.log" || true)"
  grep '^FIGURE ' "$out/$name.log" || true
done < tests/tb/runs.txt

exit $((failed > 0))
