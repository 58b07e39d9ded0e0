#!/usr/bin/env bash
# Scan shift simulation in Poppy
set -uo pipefail

netlist=${1:?netlist}
report=${2:?scan chain report}
mode=${3:-check}
work=${CHECK_WORK_DIR:-build/checks/scan}
threads=${CHECK_THREADS:-3}
limit=${CHECK_TIMEOUT:-1200}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
mkdir -p "$work"

# Check the inputs
for file in "$netlist" "$report"; do
  if [ ! -f "$file" ]; then
    echo "FAIL  scan shift: no file $file"
    exit 1
  fi
done

# Run the shift testbench on one netlist and keep its log
simulate() {
  local design=$1 log=$2
  timeout "$limit" poppy sim --threads "$threads" --build-threads "$threads" -nospecify +define+FUNCTIONAL \
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v" \
    "$design" +incdir+"$work" scripts/checks/scan_shift_tb.sv --top scan_shift_tb \
    $(cat "$work/plusargs") > "$log" 2>&1
  local status=$?
  [ $status -eq 124 ] && echo "scan shift: simulation stopped after the limit of $limit s"
  grep -E "^(scan:|SCAN )" "$log"
  grep -E "^(ERROR|FATAL)" "$log" | head -n 5
  return $status
}

# Read the chain lengths
# A report newer than the netlist comes from a later stitch, and the lengths may not match.
echo "scan shift: chains from $report"
if [ "$report" -nt "$netlist" ]; then
  echo "scan shift: note: $report is newer than $netlist"
fi
if [ "$mode" = selftest ]; then
  python3 scripts/checks/scan_chains.py --report "$report" --plusargs "$work/plusargs" \
    --order "$work/scan_chain_order.svh" --break-chain 5 --netlist "$netlist" --output "$work/broken_chain.v" | tail -n 2 || exit 1
else
  python3 scripts/checks/scan_chains.py --report "$report" --plusargs "$work/plusargs" \
    --order "$work/scan_chain_order.svh" || exit 1
fi

# Shift through every chain at once
start=$(date +%s)
if [ "$mode" = selftest ]; then
  echo "scan shift: self-test on a copy of $netlist with chain 5 broken, which must fail"
  simulate "$work/broken_chain.v" "$work/selftest.log"
  status=$?
  seconds=$(( $(date +%s) - start ))
  echo "scan shift: simulation took $seconds s"
  if [ $status -ne 0 ] && grep -q "^SCAN FAIL 1 of 16 chains" "$work/selftest.log" \
      && grep -q "^scan: chain  5 .*FAIL$" "$work/selftest.log"; then
    echo "selftest: PASS, the broken chain failed alone"
    exit 0
  fi
  echo "selftest: FAIL, the broken chain was not found"
  exit 1
fi

echo "scan shift: $netlist, scan_mode and scan_en high, clk_scan on both clock ports"
simulate "$netlist" "$work/shift.log"
status=$?
seconds=$(( $(date +%s) - start ))
echo "scan shift: simulation took $seconds s, log in $work/shift.log"
if [ $status -eq 0 ] && grep -q "^SCAN PASS" "$work/shift.log"; then
  echo "PASS  scan shift through every chain"
  exit 0
fi
echo "FAIL  scan shift through every chain"
exit 1
