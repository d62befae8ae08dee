#!/usr/bin/env bash
# Builds the top-level testbench with Verilator and runs every case.
# Usage: scripts/run_bench.sh [case ...], where a case is a name from the list below.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=${BENCH_BUILD:-build/bench}
mkdir -p "$build"

sources=(tb/lz4_bench_pkg.sv rtl/*.sv)
for file in tb/models/*.sv tb/*.sv; do
  if [ -f "$file" ] && [ "$file" != tb/lz4_bench_pkg.sv ]; then
    sources+=("$file")
  fi
done

verilator --binary --timing -j 2 --threads 1 --timescale 1ns/1ps -Wno-fatal -Werror-PINMISSING -Werror-PINNOTFOUND \
  --top-module lz4_append_engine_tb -Mdir "$build/obj" -o lz4_bench \
  "${sources[@]}" > "$build/build.log" 2>&1
if [ $? -ne 0 ]; then
  tail -40 "$build/build.log"
  echo "bench build failed"
  exit 1
fi

runs=(
  "workload|+test=workload"
  "rehash_random|+test=rehash_random"
  "alternating|+test=alternating"
  "lengths|+test=lengths"
  "reach|+test=reach"
  "errors|+test=errors"
  "resets|+test=resets +verilator+rand+reset+2 +verilator+seed+11"
  "offsets|+test=offsets"
  "registers|+test=registers"
  "backpressure|+test=backpressure"
  "mix_3|+test=mix +seed=3 +period_ns=1.37"
  "mix_7|+test=mix +seed=7 +verilator+rand+reset+2 +verilator+seed+1"
)

# A run listed in signoff/pending counts as open, not failed, when its only failures are
# decode sections below their bar, as sign-off treats it. Any other failure still fails it.
known_miss() {
  grep -q "^lz4_append_engine:bench:run/test=$1 " signoff/pending 2>/dev/null || return 1
  local failures
  failures=$(grep 'Assertion failed in lz4_bench_pkg.fail' "$build/$1.log")
  [ -n "$failures" ] && ! echo "$failures" | grep -qv ': section .* bytes a cycle, below [0-9.]*$'
}

passed=0
failed=0
open=0
total_start=$(date +%s.%N)
for entry in "${runs[@]}"; do
  name=${entry%%|*}
  args=${entry#*|}
  if [ $# -gt 0 ] && [[ " $* " != *" $name "* ]]; then
    continue
  fi
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/lz4_bench" $args +verilator+error+limit+20 > "$build/$name.log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  # an assertion in the design raises %Error without reaching the bench's count
  if [ $status -eq 0 ] && tail -5 "$build/$name.log" | grep -q '^BENCH PASS$' \
    && ! grep -q '%Error' "$build/$name.log"; then
    verdict=PASS
    passed=$((passed + 1))
  elif known_miss "$name"; then
    verdict=OPEN
    open=$((open + 1))
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf '%-14s %s %6.2f s\n' "$name" "$verdict" "$seconds"
  grep '^FIGURE' "$build/$name.log"
done
printf 'all runs %.2f s\n' "$(echo "$(date +%s.%N) - $total_start" | bc)"
echo "$passed passed, $open open (listed in signoff/pending), $failed failed"
[ $failed -eq 0 ]
