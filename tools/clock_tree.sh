#!/usr/bin/env bash
# Clock tree check in laypnr for every mode and corner
set -uo pipefail

database=${1:?database}
mode_arg=${2:-check}
work=${CHECK_WORK_DIR:-build/checks/clock}
threads=${CHECK_THREADS:-3}
limit=${CHECK_TIMEOUT:-1200}
mkdir -p "$work"

# Check the input
if [ ! -f "$database" ]; then
  echo "FAIL  clock tree: no database $database"
  exit 1
fi

# Time one mode at one corner and keep its log
# Variables after the first three arguments are set last, so they can replace the database.
measure() {
  local mode=$1 corner=$2 log=$3
  shift 3
  env CHECK_DATABASE="$database" CHECK_MODE="$mode" CHECK_CORNER="$corner" \
    CHECK_SDC="constraints/$mode.sdc" CHECK_WORK_DIR="$work" "$@" \
    timeout "$limit" laypnr -threads "$threads" -no_splash -exit scripts/checks/clock_tree.tcl > "$log" 2>&1
  local status=$?
  [ $status -eq 124 ] && echo "clock tree: $mode $corner stopped after the limit of $limit s"
  grep -E "^clock:" "$log"
  grep -E "^(Error|\[ERROR)" "$log" | head -n 5
  if [ $status -eq 0 ] && grep -q "^clock: $mode $corner: 0 failures$" "$log"; then
    return 0
  fi
  return 1
}

start=$(date +%s)

# Show a failure on a tight clock-path slew limit and on the placed database, which has no tree
if [ "$mode_arg" = selftest ]; then
  placed=$(dirname "$database")/7_place.odb
  echo "set_max_transition -clock_path 0.05 [all_clocks]" > "$work/tight_slew.sdc"
  failures=0
  echo "clock tree: self-test with a clock-path slew limit of 0.05 ns, which must fail"
  if measure func slow "$work/selftest_slew.log" CHECK_EXTRA_SDC="$work/tight_slew.sdc"; then
    failures=$((failures + 1))
  elif ! grep -q "^clock: func slow: tree of clk_core: .* over .* FAIL$" "$work/selftest_slew.log"; then
    failures=$((failures + 1))
  fi
  echo "clock tree: self-test on $placed, placed without a tree, which must fail"
  if measure func slow "$work/selftest_placed.log" CHECK_DATABASE="$placed"; then
    failures=$((failures + 1))
  elif ! grep -q "^clock: func slow: clk_core at clk_core: skew .* FAIL" "$work/selftest_placed.log"; then
    failures=$((failures + 1))
  fi
  echo "clock tree: self-test took $(( $(date +%s) - start )) s"
  if [ $failures -eq 0 ]; then
    echo "selftest: PASS, both bad inputs failed"
    exit 0
  fi
  echo "selftest: FAIL, $failures bad inputs passed or failed for another reason"
  exit 1
fi

# Measure every mode at both corners
# BIST mode holds some clock gates shut by case analysis, so their flops have no clock there.
echo "clock tree: $database"
failed=0
runs=0
for mode in func scan_shift scan_capture bist; do
  required=1
  [ "$mode" = bist ] && required=0
  for corner in slow fast; do
    runs=$((runs + 1))
    measure "$mode" "$corner" "$work/${mode}_$corner.log" CHECK_REQUIRE_CLOCKED=$required || failed=$((failed + 1))
  done
done
echo "clock tree: $runs runs took $(( $(date +%s) - start )) s, logs in $work"
if [ $failed -eq 0 ]; then
  echo "PASS  clock insertion delay, skew and clock-path slew in $runs mode and corner runs"
  exit 0
fi
echo "FAIL  clock insertion delay, skew and clock-path slew: $failed of $runs runs failed"
exit 1
