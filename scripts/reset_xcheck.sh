#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/reset_xcheck
mkdir -p "$work"
log=$work/reset_xcheck.log

# a file given here replaces the design file of the same name
for replacement in "$@"; do
  if [ ! -f "$replacement" ] || [ ! -f "$root/rtl/$(basename "$replacement")" ]; then
    echo "reset_xcheck: FAIL, $replacement replaces no file in rtl/"
    exit 1
  fi
done

list=$work/files.f
: > "$list"
for file in "$root"/tb/models/*.sv "$root"/rtl/*.sv; do
  name=$(basename "$file")
  for replacement in "$@"; do
    if [ "$(basename "$replacement")" = "$name" ]; then
      file=$(cd "$(dirname "$replacement")" && pwd)/$name
    fi
  done
  echo "$file" >> "$list"
done
echo "$root/tb/reset_xcheck_tb.sv" >> "$list"

status=0
timeout 600 "$root/tools/simulate.sh" reset_xcheck_tb -f "$list" > "$log" 2>&1 || status=$?
grep "^reset_xcheck:" "$log" || true

if [ "$status" -ne 0 ]; then
  grep -i -m 5 "error" "$log" || true
  echo "reset_xcheck: FAIL, the simulation ended with status $status (log in $log)"
  exit 1
fi
if ! grep -q "^reset_xcheck: pass" "$log"; then
  echo "reset_xcheck: FAIL, no result in $log"
  exit 1
fi
echo "reset_xcheck: PASS"
