#!/usr/bin/env bash
# usage: scripts/bench_relations.sh BENCH LIST FOLDER JOBS
# Runs the built bench once for each line of LIST (test, core period, ring
# period, first ring edge, then any further plusargs; a period or edge given
# as - is left to the bench) and fails unless every run ends in BENCH PASS and
# reports the pick's bound monitor.
set -uo pipefail
bench=$1
list=$2
folder=$3
jobs=$4
mkdir -p "$folder/runs"
rm -f "$folder"/runs/*

run() {
  local folder=$1 test=$2 core=$3 ring=$4 phase=$5
  shift 5
  local name="$test.core_$core.ring_$ring.phase_$phase"
  local log="$folder/runs/$name.log"
  local args=(+test="$test")
  [ "$core" = - ] || args+=(+core_ns="$core")
  [ "$ring" = - ] || args+=(+ring_ns="$ring")
  [ "$phase" = - ] || args+=(+ring_phase_ns="$phase")
  timeout 300 "$bench" "${args[@]}" "$@" > "$log" 2>&1
  local verdict
  verdict=$(tail -n 20 "$log" | grep -m1 '^BENCH PASS$\|^BENCH FAIL' || echo "no verdict")
  if [ "$verdict" = "BENCH PASS" ] && ! grep -q '^pick bound: bank ' "$log"; then
    verdict="BENCH PASS without the pick's bound monitor"
  fi
  {
    echo "relations: $test at core $core ns, ring $ring ns, first ring edge $phase ns${*:+, $*}: $verdict"
    if [ "$verdict" != "BENCH PASS" ]; then
      grep -m1 '^ERROR\|Assertion failed\|%Error' "$log" | cut -c1-200 | sed 's/^/relations:   /'
    fi
  } > "$folder/runs/$name.txt"
}
export -f run
export bench

runs=$(grep -v '^#' "$list" | grep .)
lines=$(printf '%s\n' "$runs" | grep -c .)
test "$lines" -gt 0 || { echo "relations: $list lists no run"; exit 1; }
printf '%s\n' "$runs" | sed "s|^|$folder |" | xargs -P "$jobs" -L 1 bash -c 'run "$@"' _

passed=0
while read -r test core ring phase rest; do
  result="$folder/runs/$test.core_$core.ring_$ring.phase_$phase.txt"
  if [ -f "$result" ]; then
    cat "$result"
    grep -q ': BENCH PASS$' "$result" && passed=$((passed + 1))
  else
    echo "relations: $test at core $core ns, ring $ring ns, first ring edge $phase ns: not run"
  fi
done <<< "$runs"
echo "relations: $passed of $lines runs passed"
test "$passed" -eq "$lines"
