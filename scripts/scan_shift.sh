#!/bin/bash
set -euo pipefail

out=${1:?usage: scripts/scan_shift.sh OUT_DIR PART_NETLIST [TOP_NETLIST]}
part_netlist=${2:?usage: scripts/scan_shift.sh OUT_DIR PART_NETLIST [TOP_NETLIST]}
top_netlist=${3:-}
limit=${SCAN_LIMIT:-4096}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

rm -rf "$out"
mkdir -p "$out"

# cell models from the typical Liberty
# read_liberty leaves out the clock gates, whose function is a state table, so sg13g2_slgcp_1 comes from tests
yosys -q -l "$out/cells.log" -p "read_liberty -ignore_miss_func $kit/lib/sg13g2_stdcell_typ_1p20V_25C.lib;
  write_verilog -noattr $out/cells.v"

netlists=$part_netlist
level=
if [ -n "$top_netlist" ]; then
  netlists="$part_netlist $top_netlist"
  level=-DSCAN_TOP
fi

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  -DFUNCTIONAL $level --top-module scan_shift_tb -Mdir "$out/obj" -o scan_shift \
  tests/scan_shift_tb.sv tests/scan_shift_clock_gate.v "$out/cells.v" \
  $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $netlists > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; exit 1; }

# registers start random, so a chain longer than the flush shows up as a miss
"$out/obj/scan_shift" +verilator+rand+reset+2 +limit=$limit | tee "$out/shift.log"
grep -q '^SCAN PASS$' "$out/shift.log"

# every scan flip-flop but the spares must sit on a chain
counts=$(python3 scripts/scan_flops.py "$out/cells.v" "$part_netlist") \
  || { echo "$counts" | tee -a "$out/shift.log"; exit 1; }
read -r flops spares <<< "$counts"
if [ -n "$top_netlist" ]; then
  copies=$(grep -c '^ *salmon_part ' "$top_netlist")
  counts=$(python3 scripts/scan_flops.py "$out/cells.v" "$top_netlist") \
    || { echo "$counts" | tee -a "$out/shift.log"; exit 1; }
  read -r top_flops top_spares <<< "$counts"
  flops=$((copies * flops + top_flops))
  spares=$((copies * spares + top_spares))
fi
chained=$(awk '/^CHAIN .* PASS$/ {sum += $4} END {print sum + 0}' "$out/shift.log")
if [ "$chained" -ne "$flops" ]; then
  echo "SCAN FAIL $((flops - chained)) of $flops scan flip-flops in no chain" | tee -a "$out/shift.log"
  exit 1
fi
echo "all $flops scan flip-flops on chains, $spares spare flip-flops left out" | tee -a "$out/shift.log"
