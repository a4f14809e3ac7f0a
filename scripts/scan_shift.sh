#!/bin/sh
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/checks/scan
rm -rf "$work"
mkdir -p "$work/models"

fail() {
  echo "scan_shift: FAIL, $1"
  exit 1
}

# netlist: the one given, or one written from the layout
if [ -n "${SCAN_NETLIST:-}" ]; then
  [ -f "$SCAN_NETLIST" ] || fail "$SCAN_NETLIST is missing"
  netlist=$(cd "$(dirname "$SCAN_NETLIST")" && pwd)/$(basename "$SCAN_NETLIST")
  unset SCAN_DEF
else
  [ -f "$CHECK_DEF" ] || fail "$CHECK_DEF is missing"
  netlist=$work/amu.v
  export SCAN_DEF=$CHECK_DEF
fi
echo "scan_shift: netlist $netlist"

# chains
status=0
SCAN_NETLIST=$netlist SCAN_CHAINS=$work/chains.txt \
  timeout 600 openroad -threads 1 -exit -no_init "$root/scripts/scan_chains.tcl" > "$work/chains.log" 2>&1 || status=$?
grep -E "^(chain|FAIL|scan_chains)" "$work/chains.log" || true
[ "$status" -eq 0 ] || fail "the chain trace ended with status $status (log in $work/chains.log)"
[ -f "$work/chains.txt" ] || fail "the chain trace wrote no chains"

# cell models: the kit's logic cells and the flow's empty physical cells, copied under each threshold
# flavor's name, and the project's own flops and clock gates
kit=$PLATFORM_DIR/verilog/stdcell
for model in "$kit"/asap7sc7p5t_AO_RVT_* "$kit"/asap7sc7p5t_INVBUF_RVT_* "$kit"/asap7sc7p5t_OA_RVT_* \
  "$kit"/asap7sc7p5t_SIMPLE_RVT_* "$kit"/empty.v; do
  [ -f "$model" ] || fail "$model is missing"
  name=$(basename "$model" .v)
  for flavor in L R SL; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g" "$model" > "$work/models/${name}_$flavor.v"
  done
done

# build
status=0
timeout 900 "$root/tools/verilate.sh" --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --x-initial unique --x-assign unique --Mdir "$work/obj_dir" --top-module scan_shift_tb \
  --timescale 1ns/1ps "$root/tb/scan_shift_tb.sv" "$netlist" "$work"/models/*.v \
  "$root/tb/models/cells/asap7_sequential.sv" "$root/tb/models/ICGx2_ASAP7_75t_L.sv" \
  "$root/tb/models/fakeram7_64x256.sv" "$root/tb/models/fakeram7_256x32.sv" "$root/tb/models/fakeregfile_128x64.sv" \
  > "$work/build.log" 2>&1 || status=$?
if [ "$status" -ne 0 ] || [ ! -x "$work/obj_dir/Vscan_shift_tb" ]; then
  grep -m 5 "%Error" "$work/build.log" || true
  fail "the build ended with status $status (log in $work/build.log)"
fi

# shift
status=0
timeout 600 "$work/obj_dir/Vscan_shift_tb" +chains="$work/chains.txt" +verilator+rand+reset+2 \
  +verilator+seed+"${SCAN_SEED:-1}" > "$work/scan_shift.log" 2>&1 || status=$?
grep "^scan_shift:" "$work/scan_shift.log" || true
[ "$status" -eq 0 ] || fail "the simulation ended with status $status (log in $work/scan_shift.log)"
grep -q "^scan_shift: pass$" "$work/scan_shift.log" || fail "no pass in $work/scan_shift.log"
echo "scan_shift: PASS"
