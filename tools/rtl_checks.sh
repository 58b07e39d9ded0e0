#!/usr/bin/env bash
# Bench runs in Poppy with the reset checks bound into the RTL
set -uo pipefail

mode=${1:-check}
design=${RTL_CHECKS_DESIGN:-design.json}
root=${RTL_CHECKS_ROOT:-.}
work=${RTL_CHECKS_WORK:-build/rtl_checks}
jobs=${RTL_CHECKS_JOBS:-4}
limit=${RTL_CHECKS_TIMEOUT:-300}
checks=tb/nnt_reset_checks.sv
kit='$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog'

fail() {
  echo "FAIL  $1"
  exit 1
}

command -v poppy > /dev/null || fail "rtl checks: poppy is not on PATH"
[ -f "$design" ] || fail "rtl checks: no design description $design"
[ -f "$checks" ] || fail "rtl checks: no $checks"
mkdir -p "$work"

# Read the RTL files, the bench and its runs from the design description
python3 - "$design" "$root" "$work" <<'EOF' || fail "rtl checks: cannot read $design"
import json, os, sys
design, root, work = sys.argv[1:4]
with open(design) as handle:
    data = json.load(handle)
bench = data["bench"]
with open(os.path.join(work, "rtl.f"), "w") as handle:
    for name in data["files"]:
        handle.write(os.path.normpath(os.path.join(root, name)) + "\n")
with open(os.path.join(work, "bench.f"), "w") as handle:
    for name in bench["files"]:
        handle.write(name + "\n")
with open(os.path.join(work, "runs.txt"), "w") as handle:
    for entry in bench["plusargs"]:
        handle.write(entry + "\n")
with open(os.path.join(work, "top.txt"), "w") as handle:
    handle.write(bench["top"] + "\n")
with open(os.path.join(work, "period.txt"), "w") as handle:
    handle.write("%s\n" % data["clocks"][0]["period_ns"])
EOF

# Copy the RTL for the self-test and clear the second flop of every nnt_reset_edge at once
if [ "$mode" = selftest ]; then
  copy=$work/selftest_rtl
  rm -rf "$copy"
  mkdir -p "$copy"
  while read -r file; do
    cp "$file" "$copy/" || fail "rtl checks: cannot copy $file"
  done < "$work/rtl.f"
  edge=$copy/nnt_reset_edge.sv
  [ -f "$edge" ] || fail "self-test: the RTL has no nnt_reset_edge.sv"
  python3 - "$edge" <<'EOF' || fail "self-test: the change to nnt_reset_edge did not apply"
import sys
path = sys.argv[1]
text = open(path).read()
old = "  always_ff @(posedge clk) begin\n    second <= first;\n  end\n"
new = ("  always_ff @(posedge clk or negedge rst_n) begin\n    if (!rst_n) begin\n      second <= 1'b0;\n"
       "    end else begin\n      second <= first;\n    end\n  end\n")
if text.count(old) != 1:
    sys.exit(1)
open(path, "w").write(text.replace(old, new))
EOF
  sed "s#.*/#$copy/#" "$work/rtl.f" > "$work/rtl_selftest.f"
  echo "selftest: nnt_reset_edge's second flop cleared by the reset at once, in $copy"
fi

# List the kit's cells, the SRAM models, the RTL, the checks and the bench
list=$work/sources.f
rtl_list=$work/rtl.f
[ "$mode" = selftest ] && rtl_list=$work/rtl_selftest.f
{
  echo "+define+FUNCTIONAL"
  echo "$kit/sg13g2_udp.v"
  echo "$kit/sg13g2_stdcell.v"
  echo "tb/nnt_sram_models.v"
  cat "$rtl_list"
  echo "$checks"
  cat "$work/bench.f"
} > "$list"
top=$(cat "$work/top.txt")
period=$(cat "$work/period.txt")

# Run one bench run and judge its log
run_one() {
  local index=$1
  local entry=$2
  local log=$work/run$index.log
  local words
  local start
  local status
  read -ra words <<< "$entry"
  start=$(date +%s)
  timeout "$limit" poppy sim --threads 1 --build-threads 1 -nospecify -f "$list" --top "$top" --seed 1 \
    "${words[@]}" "+period_ns=$period" > "$log" 2>&1
  status=$?
  local seconds=$(( $(date +%s) - start ))
  local verdict=PASS
  local reason=""
  if [ $status -eq 124 ]; then
    verdict=FAIL
    reason="stopped after $limit s"
  elif grep -q "^ERROR" "$log"; then
    verdict=FAIL
    reason=$(grep -m1 "^ERROR" "$log")
  elif [ "$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)" != "BENCH PASS" ] || grep -q "^BENCH FAIL" "$log"; then
    verdict=FAIL
    reason="no BENCH PASS at the end"
  elif [ $status -ne 0 ]; then
    verdict=FAIL
    reason="exit code $status"
  fi
  echo "$verdict  $entry ($seconds s) $reason" | cut -c1-400
  [ $verdict = PASS ]
}

# Run the list with at most $jobs simulations at once
mapfile -t runs < "$work/runs.txt"
if [ "$mode" = selftest ]; then
  runs=("+test=reset_cuts")
fi
[ ${#runs[@]} -gt 0 ] || fail "rtl checks: $design lists no bench runs"
echo "rtl checks: ${#runs[@]} runs of $design in Poppy with $checks bound, $jobs at a time"
rm -f "$work"/run*.log "$work"/verdicts.txt
start=$(date +%s)
running=0
for index in "${!runs[@]}"; do
  run_one "$index" "${runs[$index]}" >> "$work/verdicts.txt" &
  running=$((running + 1))
  if [ $running -ge "$jobs" ]; then
    wait -n
    running=$((running - 1))
  fi
done
wait
cat "$work/verdicts.txt"
passed=$(grep -c "^PASS" "$work/verdicts.txt")
echo "rtl checks: $passed of ${#runs[@]} runs passed in $(( $(date +%s) - start )) s, logs in $work"

if [ "$mode" = selftest ]; then
  if [ "$passed" -eq 0 ] && grep -q "^ERROR: $checks" "$work/run0.log"; then
    echo "selftest: PASS, the reset checks caught the reset that reaches the other domain between its edges"
    exit 0
  fi
  echo "selftest: FAIL, the reset checks missed the reset that reaches the other domain between its edges"
  exit 1
fi
[ "$passed" -eq ${#runs[@]} ] || fail "reset checks on the RTL"
echo "PASS  reset checks on the RTL"
