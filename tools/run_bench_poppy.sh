#!/bin/bash
set -u
cd "$(dirname "$0")/.."

build=build/bench/poppy
seed=${SEED:-1}
mkdir -p "$build"

# runs named on the command line, else the bench's plusargs in design.json
if [ $# -gt 0 ]; then
  runs=("$@")
else
  mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
fi
failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$build/$name.log"

  # four-state, so registers and memories start unknown; the cache keeps the compiled bench between runs
  # shellcheck disable=SC2086
  poppy sim --threads 1 --build-threads 2 --cache "$build/cache" --timescale 1ns/1ps --top amu_tb \
    -f tb/amu_tb.f --seed "$seed" $run +period_ns=1.0 > "$log" 2>&1
  status=$?
  verdict=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    echo "pass  $name"
  else
    echo "FAIL  $name  ($(grep -m 1 -e ERROR -e error "$log"))"
    failed=1
  fi
done
exit $failed
