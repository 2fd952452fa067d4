#!/usr/bin/env bash
# runs each make target given, goes on after a failure, and closes with a count
set -uo pipefail

passed=0
failed=0
for step in "$@"; do
  start=$(date +%s)
  if make --no-print-directory "$step"; then
    passed=$((passed + 1))
    echo "step $step passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    echo "step $step FAILED after $(( $(date +%s) - start )) s"
  fi
done

echo "ci: $passed passed, $failed failed"
test "$failed" -eq 0
