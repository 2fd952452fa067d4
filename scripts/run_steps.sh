#!/usr/bin/env bash
# runs each make target given, goes on after a failure, and closes with a
# count; a failing step whose name stands as a key in signoff/pending is an
# open item and fails nothing
set -uo pipefail

passed=0
failed=0
open=0
for step in "$@"; do
  start=$(date +%s)
  if make --no-print-directory "$step"; then
    passed=$((passed + 1))
    echo "step $step passed in $(( $(date +%s) - start )) s"
  elif grep -q "^$step[[:space:]]" signoff/pending; then
    open=$((open + 1))
    echo "step $step FAILED after $(( $(date +%s) - start )) s, listed in signoff/pending: $(grep "^$step[[:space:]]" signoff/pending | cut -c1-200)"
  else
    failed=$((failed + 1))
    echo "step $step FAILED after $(( $(date +%s) - start )) s"
  fi
done

echo "steps: $passed passed, $open failed and listed as open, $failed failed"
test "$failed" -eq 0
