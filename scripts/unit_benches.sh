#!/bin/bash
set -u
cd "$(dirname "$0")/.."
root=$(pwd)

build=${UNIT_BUILD:-build/unit}
seeds=${UNIT_SEEDS:-"1 2 3 4"}
runs=${UNIT_RUNS:-"queue_slots write_buffer"}
mkdir -p "$build"

# a file given here replaces the design file of the same name
for replacement in "$@"; do
  if [ ! -f "$replacement" ] || [ ! -f "rtl/$(basename "$replacement")" ]; then
    echo "unit_benches: FAIL, $replacement replaces no file in rtl/"
    exit 1
  fi
done

design_file() {
  local name=$1
  local replacement
  for replacement in "${replacements[@]}"; do
    if [ "$(basename "$replacement")" = "$name" ]; then
      (cd "$(dirname "$replacement")" && echo "$(pwd)/$name")
      return
    fi
  done
  echo "$root/rtl/$name"
}
replacements=("$@")

# bench of each run, its design files and its own plusargs
bench_of() {
  case $1 in
    queue_slots) echo queue_slots_tb ;;
    write_buffer) echo write_buffer_tb ;;
  esac
}
files_of() {
  case $1 in
    queue_slots_tb) echo "$(design_file amu_queue_slots.sv)" ;;
    write_buffer_tb) echo "$root/tb/models/ICGx2_ASAP7_75t_L.sv $(design_file amu_clock_gate.sv) $(design_file amu_write_buffer.sv)" ;;
  esac
}
plusargs_of() {
  case $1 in
  esac
}

failed=0
count=0
built=""
for run in $runs; do
  bench=$(bench_of "$run")
  if [ -z "$bench" ]; then
    echo "FAIL  $run  (no such run)"
    failed=$((failed + 1))
    continue
  fi

  # every assertion on, registers from a random start
  if [[ " $built " != *" $bench "* ]]; then
    # shellcheck disable=SC2046
    if ! timeout 600 verilator --binary --timing --assert -Wno-fatal -Werror-PINMISSING -j 2 --timescale 1ns/1ps --x-assign unique \
        --x-initial unique --top-module "$bench" -Mdir "$build/$bench" $(files_of "$bench") "tb/unit/$bench.sv" \
        -o "$bench" > "$build/$bench.build.log" 2>&1; then
      grep -m 10 "%Error" "$build/$bench.build.log"
      echo "FAIL  $run  (the bench did not build, log in $build/$bench.build.log)"
      failed=$((failed + 1))
      continue
    fi
    built="$built $bench"
  fi

  for seed in $seeds; do
    log="$build/${run}_seed$seed.log"
    # shellcheck disable=SC2046
    timeout 120 "$build/$bench/$bench" +seed="$seed" $(plusargs_of "$run") +verilator+rand+reset+2 \
      +verilator+seed+"$seed" > "$log" 2>&1
    status=$?
    count=$((count + 1))
    verdict=$(grep "^$bench: \(PASS\|FAIL\)" "$log" | tail -n 1)
    if [ "$status" -eq 0 ] && [ "$verdict" = "$bench: PASS seed $seed" ] && \
       ! grep -q -e "ERROR" -e "%Error" -e "Assertion failed" "$log"; then
      echo "pass  $run  seed $seed"
    else
      echo "FAIL  $run  seed $seed  status $status  ($(grep -m 1 -e ERROR -e '%Error' -e 'Assertion failed' "$log"))"
      failed=$((failed + 1))
    fi
    grep "^$bench: [0-9a-z]" "$log" | grep -v -e PASS -e FAIL -e "seed $seed," | sed 's/^/      /'
  done
done

if [ "$failed" -ne 0 ]; then
  echo "unit_benches: FAIL, $failed failures in $count runs"
  exit 1
fi
if [ "$count" -eq 0 ]; then
  echo "unit_benches: FAIL, no run was made"
  exit 1
fi
echo "unit_benches: PASS, $count runs"
