#!/bin/sh
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
work=${CHECK_WORK:-$root/build/checks/clocks}
rm -rf "$work"
mkdir -p "$work"

fail() {
  echo "check_clocks: FAIL, $1"
  exit 1
}

for file in "$CHECK_DEF" "$CHECK_SDC" $CHECK_LEFS; do
  [ -f "$file" ] || fail "$file is missing"
done

# one SPEF a corner, as sign-off extracts them; estimate stands for wires estimated from placement
corners="SS TT FF"
if [ "$CHECK_PARASITICS" != estimate ]; then
  for corner in $corners; do
    spef=$CHECK_PARASITICS/$corner.spef
    [ -f "$spef" ] || fail "$spef is missing"
    # a SPEF left from an earlier layout would judge the wrong wires
    [ "$spef" -nt "$CHECK_DEF" ] || fail "$spef is older than $CHECK_DEF"
  done
fi
echo "check_clocks: layout $CHECK_DEF, parasitics $CHECK_PARASITICS"

# one session for each corner and mode, two at a time on two threads each
session() {
  if [ "$CHECK_PARASITICS" = estimate ]; then
    spef=estimate
  else
    spef=$CHECK_PARASITICS/$1.spef
  fi
  CHECK_CORNER=$1 CHECK_MODE=$2 CHECK_SPEF=$spef \
    timeout 1200 openroad -threads 2 -exit -no_init "$root/scripts/check_clocks.tcl" > "$work/$1_$2.log" 2>&1
}
export CHECK_DEF CHECK_SDC CHECK_LEFS PLATFORM_DIR
for corner in $corners; do
  session $corner func &
  session $corner shift &
  wait
done

# table; insertion is judged at SS only, skew and slew everywhere
echo "limits: insertion 350 ps at SS, skew 80 ps over register and macro clock pins, slew 60 ps at every tree pin"
status=0
for corner in $corners; do
  for mode in func shift; do
    log=$work/${corner}_$mode.log
    grep -E "^(clock |  |FAIL: )" "$log"
    if ! grep -q "^check_clocks $corner $mode: pass$" "$log"; then
      status=1
      grep -q "^check_clocks $corner $mode: FAIL$" "$log" || echo "FAIL: $corner $mode gave no result (log in $log)"
    fi
  done
done
if [ "$status" -ne 0 ]; then
  echo "check_clocks: FAIL"
  exit 1
fi
echo "check_clocks: PASS"
