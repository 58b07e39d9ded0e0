#!/usr/bin/env bash
# Steps of a CI run
set -uo pipefail

# Run each make target in turn and stop at the first that fails
passed=0
failed=0
for step in "$@"; do
  echo "ci: step $step"
  start=$(date +%s)
  if make --no-print-directory "$step"; then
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
