#!/usr/bin/env bash
# Four-state reset simulation in Poppy
set -uo pipefail

netlist=${1:-rtl}
mode=${2:-check}
work=${CHECK_WORK_DIR:-build/checks/reset}
threads=${CHECK_THREADS:-3}
limit=${CHECK_TIMEOUT:-600}
kit='$PDK_ROOT/ihp-sg13g2/libs.ref'
mkdir -p "$work"

# List the kit's cell and SRAM models, then the design and the testbench
name=$(basename "$netlist" .v)
list=$work/$name.f
{
  echo "+define+FUNCTIONAL"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v"
} > "$list"
if [ "$netlist" = rtl ]; then
  python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' >> "$list" || exit 1
  echo "reset: RTL of design.json from an all-X start"
else
  if [ ! -f "$netlist" ]; then
    echo "FAIL  reset simulation: no netlist $netlist"
    exit 1
  fi
  echo "$netlist" >> "$list"
  echo "reset: netlist $netlist with the kit's cell models from an all-X start"
fi
echo scripts/checks/reset_tb.sv >> "$list"

# Simulate in four states, with the reset left out in the self-test
plusargs=""
log=$work/$name.log
if [ "$mode" = selftest ]; then
  plusargs="+reset_ns=0"
  log=$work/${name}_selftest.log
  echo "reset: self-test with no reset pulse, which must fail"
fi
start=$(date +%s)
timeout "$limit" poppy sim --threads "$threads" --build-threads "$threads" -nospecify -f "$list" --top reset_tb --seed 1 \
  $plusargs > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
grep -E "^(reset:|RESET )" "$log"
grep -E "^(ERROR|FATAL)" "$log" | head -n 5
echo "reset: simulation took $seconds s, log in $log"
[ $status -eq 124 ] && echo "reset: simulation stopped after the limit of $limit s"

if [ "$mode" = selftest ]; then
  if [ $status -ne 0 ] && grep -q "^RESET FAIL" "$log"; then
    echo "selftest: PASS, the outputs stayed unknown without a reset"
    exit 0
  fi
  echo "selftest: FAIL, the missing reset went unnoticed"
  exit 1
fi
if [ $status -eq 0 ] && grep -q "^RESET PASS" "$log"; then
  echo "PASS  four-state reset simulation"
  exit 0
fi
echo "FAIL  four-state reset simulation"
exit 1
