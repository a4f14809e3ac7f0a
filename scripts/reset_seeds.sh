#!/bin/bash
set -u
cd "$(dirname "$0")/.."

build=build/bench/reset_seeds
seeds=${SEEDS:-"1 2 3 4 5 6 7 8"}
runs=(+test=resets +test=control_reset +test=reset_phases)
mkdir -p "$build"
rm -f "$build"/*.log

# every assertion on, registers and memories from a random start
if ! verilator --binary --timing --assert -Wno-fatal -j 4 --timescale 1ns/1ps --x-assign unique --x-initial unique \
  --top-module amu_tb -Mdir "$build/obj" -f tb/amu_tb.f -o amu_tb > "$build/build.log" 2>&1; then
  grep -m 20 "%Error" "$build/build.log"
  echo "reset_seeds: FAIL, the bench did not build (log in $build/build.log)"
  exit 1
fi

failed=0
count=0
for seed in $seeds; do
  for run in "${runs[@]}"; do
    name=${run#+test=}
    log="$build/${name}_seed$seed.log"
    echo "reset_seeds: $run, start state seed $seed" > "$log"
    timeout 600 "$build/obj/amu_tb" "$run" +seed="$seed" +verilator+rand+reset+2 +verilator+seed+"$seed" \
      +period_ns=1.0 >> "$log" 2>&1
    status=$?
    count=$((count + 1))
    verdict=$(grep -v '^- ' "$log" | tail -n 1)
    if [ "$status" -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && \
       ! grep -q -e "BENCH FAIL" -e "%Error" -e "Assertion failed" "$log"; then
      echo "pass  $name  seed $seed"
    else
      echo "FAIL  $name  seed $seed  status $status  ($(grep -m 1 -e ERROR -e '%Error' -e 'Assertion failed' "$log"))"
      failed=$((failed + 1))
    fi
  done
done

if [ "$count" -eq 0 ]; then
  echo "reset_seeds: FAIL, no run was made"
  exit 1
fi
if [ "$failed" -ne 0 ]; then
  echo "reset_seeds: FAIL, $failed of $count runs failed"
  exit 1
fi
echo "reset_seeds: PASS, $count runs"
