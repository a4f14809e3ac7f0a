#!/bin/bash
set -u
cd "$(dirname "$0")/.."

build=build/bench/verilator
# start state of registers and memories: 0 zeros, 1 ones, 2 random
reset_mode=${RESET_MODE:-2}
seed=${SEED:-1}
mkdir -p "$build"

if ! verilator --binary --timing -Wno-fatal -j 2 --timescale 1ns/1ps --x-assign unique --x-initial unique \
  --top-module amu_tb -Mdir "$build/obj" -f tb/amu_tb.f -o amu_tb > "$build/build.log" 2>&1; then
  grep -m 20 "%Error" "$build/build.log"
  echo "bench build failed, see $build/build.log"
  exit 1
fi

# runs named on the command line, else the bench's plusargs in design.json
if [ $# -gt 0 ]; then
  runs=("$@")
else
  mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
fi
failed=0
start=$(date +%s.%N)
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$build/$name.log"
  # shellcheck disable=SC2086
  "$build/obj/amu_tb" $run +verilator+rand+reset+$reset_mode +verilator+seed+$seed +period_ns=1.0 > "$log" 2>&1
  verdict=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$verdict" = "BENCH PASS" ] && ! grep -q -e "BENCH FAIL" -e "%Error" "$log"; then
    echo "pass  $name"
  else
    echo "FAIL  $name  ($(grep -m 1 -e ERROR -e '%Error' "$log"))"
    failed=1
  fi
  grep -e '^FIGURE' -e '^latency bound' "$log" | sed 's/ (.*//; s/^/      /'
done
echo "runs took $(echo "$(date +%s.%N) - $start" | bc) s"
exit $failed
