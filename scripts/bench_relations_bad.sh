#!/usr/bin/env bash
# usage: scripts/bench_relations_bad.sh LIST RUNS FOLDER JOBS
# Runs each bad case of LIST (patch, test, core period, ring period, first
# ring edge, rule) on the bench built with that patch to the pick in
# FOLDER/PATCH/obj/bench. A case with - for all three clock figures takes the
# arguments of its test from RUNS, the run list as scripts/run_list.py writes
# it. Each case passes only when the run fails on the pick's bound monitor by
# the rule named: grants (the count of the bound) or row (grants in a row to
# the other half).
set -uo pipefail
list=$1
runs=$2
folder=$3
jobs=$4

case_run() {
  local folder=$1 runs=$2 patch=$3 test=$4 core=$5 ring=$6 phase=$7 rule=$8
  local name="$patch.$test.core_$core.ring_$ring.phase_$phase"
  local log="$folder/$name.log"
  local args=(+test="$test")
  if [ "$core$ring$phase" = --- ]; then
    local line
    line=$(awk -v test="$test" '{ n = split($1, part, "+"); for (i = 1; i <= n; i++) if (part[i] == test) { print; exit } }' "$runs")
    if [ -z "$line" ]; then
      echo "bench-relations-bad: $name: $test is in no run of the run list" > "$folder/$name.txt"
      return
    fi
    read -r _ core ring phase extra <<< "$line"
    [ "$core" = - ] || args+=(+core_ns="$core")
    [ "$ring" = - ] || args+=(+ring_ns="$ring")
    [ "$phase" = - ] || args+=(+ring_phase_ns="$phase")
    # shellcheck disable=SC2206
    args+=($extra)
  else
    args+=(+core_ns="$core" +ring_ns="$ring" +ring_phase_ns="$phase")
  fi
  local pattern
  case "$rule" in
    grants) pattern='pick bound: .* not granted in [0-9]* grants' ;;
    row) pattern='pick bound: .* grants in a row to the' ;;
    *) echo "bench-relations-bad: $name: unknown rule $rule" > "$folder/$name.txt"; return ;;
  esac
  timeout 300 "$folder/$patch/obj/bench" "${args[@]}" > "$log" 2>&1
  local status=$?
  if [ $status -ne 0 ] && ! grep -q '^BENCH PASS$' "$log" && grep -q -- "$pattern" "$log"; then
    echo "bench-relations-bad: $patch fails $test (${args[*]:1}) on the $rule rule, as it must" > "$folder/$name.txt"
    grep -m1 -o -- "pick bound: .*" "$log" | cut -c1-200 | sed 's/^/bench-relations-bad:   /' >> "$folder/$name.txt"
  else
    echo "bench-relations-bad: FAILED: $patch does not fail $test (${args[*]:1}) on the $rule rule (exit $status); see $log" > "$folder/$name.txt"
  fi
}
export -f case_run

cases=$(grep -v '^#' "$list" | grep .)
test -n "$cases" || { echo "bench-relations-bad: $list lists no case"; exit 1; }
printf '%s\n' "$cases" | sed "s|^|$folder $runs |" | xargs -P "$jobs" -L 1 bash -c 'case_run "$@"' _

failed=0
total=0
while read -r patch test core ring phase rule; do
  total=$((total + 1))
  result="$folder/$patch.$test.core_$core.ring_$ring.phase_$phase.txt"
  if [ -f "$result" ]; then
    cat "$result"
    grep -q 'as it must$' "$result" || failed=$((failed + 1))
  else
    echo "bench-relations-bad: FAILED: $patch $test was not run"
    failed=$((failed + 1))
  fi
done <<< "$cases"
echo "bench-relations-bad: $((total - failed)) of $total bad cases fail as they must"
test "$failed" -eq 0
