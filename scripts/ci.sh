#!/bin/bash
set -u

cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  echo "ci: $name: $*"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "ci: $name FAILED in $((SECONDS - start)) s; last lines of $log:"
    tail -n 30 "$log"
  fi
}

# signoff prints its verdict last; PARTIAL is the best one under --only and --early
verdict() {
  local log=$1
  shift
  "$@" > "$log" 2>&1
  local status=$?
  cat "$log"
  [ "$status" -eq 0 ] && grep "^SIGNOFF " "$log" | tail -n 1 | grep -q "^SIGNOFF PARTIAL"
}

step function verdict build/ci/function.txt signoff run signoff/amu.toml --only lock,design,bench,coverage,mutants
step reset-seeds scripts/reset_seeds.sh
step reset-four-state scripts/reset_xcheck.sh
step unit-benches scripts/unit_benches.sh
step b0-limits make check-b0-limits
step synthesis make synth
step equivalence-synthesis make equiv-synth
step placement make place
step placed-design make check-placed
step floorplan make check-floorplan
step equivalence-placement make equiv-place
step early verdict build/ci/early.txt make early

echo "ci: failed:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
