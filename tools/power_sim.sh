#!/usr/bin/env bash
# Power activity simulation in Poppy
set -uo pipefail

test_name=${1:?testbench run: workload, partial or idle}
netlist=${2:?netlist}
work=${CHECK_WORK_DIR:-build/power}
threads=${CHECK_THREADS:-3}
limit=${CHECK_TIMEOUT:-1800}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
mkdir -p "$work"

# Check the input
if [ ! -f "$netlist" ]; then
  echo "FAIL  activity of $test_name: no netlist $netlist"
  exit 1
fi

# List the kit's cell and SRAM models, the netlist and the testbench
list=$work/netlist.f
{
  echo "+define+FUNCTIONAL"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v"
  echo "$netlist"
  echo "tb/nnt_slice_tb.sv"
} > "$list"

# Run the testbench on the netlist, zero delay, with extra options after the log name
simulate() {
  local log=$1
  shift
  timeout "$limit" poppy sim --threads "$threads" --build-threads "$threads" -nospecify -f "$list" \
    --top nnt_slice_tb --seed 1 "+test=$test_name" "$@" > "$log" 2>&1
  local status=$?
  [ $status -eq 124 ] && echo "activity: $test_name stopped after the limit of $limit s"
  return $status
}

# Read one figure from a log
figure() {
  awk -v name="$2" '$1 == "FIGURE" && $2 == name { value = $3 } END { if (value != "") print value }' "$1"
}

# Run the whole test once for its verdict and its traffic window
start=$(date +%s)
echo "activity: $test_name on $netlist, whole run"
rm -f "$work/$test_name.saif" "$work/$test_name.window"
simulate "$work/$test_name.run.log"
status=$?
grep -E "^(FIGURE|BENCH )" "$work/$test_name.run.log"
grep -E "^(ERROR|FATAL)" "$work/$test_name.run.log" | head -n 5
if [ $status -ne 0 ] || ! grep -q "^BENCH PASS" "$work/$test_name.run.log"; then
  echo "FAIL  activity of $test_name: the testbench did not pass on the netlist, log in $work/$test_name.run.log"
  exit 1
fi
window_start=$(figure "$work/$test_name.run.log" traffic_start_ns)
window_end=$(figure "$work/$test_name.run.log" traffic_end_ns)
if [ -z "$window_start" ] || [ -z "$window_end" ] || [ "$window_end" -le "$window_start" ]; then
  echo "FAIL  activity of $test_name: no traffic window in $work/$test_name.run.log"
  exit 1
fi
echo "activity: $test_name whole run took $(( $(date +%s) - start )) s"

# Run it again up to the end of the window, recording activity from its start
# The run stops one nanosecond after the end, because the testbench rounds its figures to whole
# nanoseconds and the end figure must still be printed.
start=$(date +%s)
echo "activity: $test_name from $window_start ns to $window_end ns"
rm -f "$work/$test_name.status"
simulate "$work/$test_name.activity.log" \
  --activity "$work/$test_name.saif" --activity-scope nnt_slice_tb.dut \
  --activity-from "${window_start}000" -timeout "$(( window_end + 1 ))000" \
  --status "$work/$test_name.status" --status-ended
grep -E "^(ERROR|FATAL)" "$work/$test_name.activity.log" | head -n 5
echo "activity: $test_name window run took $(( $(date +%s) - start )) s"

# Check that the second run repeated the first one up to the window's end
if ! grep -q "^timeout" "$work/$test_name.status"; then
  echo "FAIL  activity of $test_name: the window run did not stop at the window's end"
  exit 1
fi
if grep -qE "^(BENCH FAIL|ERROR|FATAL)" "$work/$test_name.activity.log"; then
  echo "FAIL  activity of $test_name: the window run reported errors, log in $work/$test_name.activity.log"
  exit 1
fi
if [ "$(figure "$work/$test_name.activity.log" traffic_start_ns)" != "$window_start" ] \
    || [ "$(figure "$work/$test_name.activity.log" traffic_end_ns)" != "$window_end" ]; then
  echo "FAIL  activity of $test_name: the window run did not repeat the traffic window"
  exit 1
fi
if [ ! -s "$work/$test_name.saif" ]; then
  echo "FAIL  activity of $test_name: no activity file $work/$test_name.saif"
  exit 1
fi
printf "traffic_start_ns %s\ntraffic_end_ns %s\n" "$window_start" "$window_end" > "$work/$test_name.window"
echo "activity: $test_name wrote $work/$test_name.saif ($(du -h "$work/$test_name.saif" | cut -f1))"
