#!/usr/bin/env bash
# Steps of a CI run
set -uo pipefail

# Run each make target in turn and stop at the first that fails
# A step written a+b runs targets a and b side by side, each with its own log, and fails if either fails.
# Only targets that share no prerequisite still to be built may be grouped.
log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
for step in "$@"; do
  echo "ci: step $step"
  start=$(date +%s)
  IFS=+ read -ra targets <<< "$step"
  if [ "${#targets[@]}" -eq 1 ]; then
    make --no-print-directory "$step"
    status=$?
  else
    pids=()
    for target in "${targets[@]}"; do
      make --no-print-directory "$target" > "$log_dir/$target.log" 2>&1 &
      pids+=($!)
    done

    # Wait for every target, then print each log whole
    status=0
    for index in "${!targets[@]}"; do
      target=${targets[$index]}
      if wait "${pids[$index]}"; then
        result=passed
      else
        result=failed
        status=1
      fi
      echo "ci: ---- $target ($result) ----"
      cat "$log_dir/$target.log"
    done
  fi
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "ci: step $step passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    echo "ci: step $step failed in $(( $(date +%s) - start )) s"
    break
  fi
done

# Report the steps that never ran as failed, since a skipped check is no pass
skipped=$(( $# - passed - failed ))
failed=$((failed + skipped))
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
