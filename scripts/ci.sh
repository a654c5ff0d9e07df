#!/usr/bin/env bash
# Continuous integration checks
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
rm -f build/ci/*.status

# Run one step, keep its log and its result
step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  echo "ci: $name started: $*"
  if "$@" > "$log" 2>&1; then
    echo pass > "build/ci/$name.status"
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    echo fail > "build/ci/$name.status"
    echo "ci: $name FAILED in $((SECONDS - start)) s; last lines of $log:"
    tail -n 25 "$log" | sed 's/^/    /'
  fi
}

# Lint first, since everything else reads the RTL
step lint make --no-print-directory lint

# Testbench, coverage and mutants at both levels, on CPUs 8 to 14, beside the flow
(
  step function_bank taskset -c 8-14 signoff run signoff/hcs_bank.toml --only lock,design,bench,coverage,mutants --out build/ci/function_bank
  step function_top taskset -c 8-14 signoff run signoff/hcs_top.toml --only lock,design,bench,coverage,mutants --out build/ci/function_top
) &
function_group=$!

# Bank through global placement on CPUs 0 to 7, its floorplan and scan targets, and early sign-off
step bank_place make --no-print-directory bank-place
step check_floorplan make --no-print-directory check-floorplan
step check_floorplan_bad make --no-print-directory check-floorplan-bad
step early_bank make --no-print-directory bank-early

# Top synthesized against the placed bank's views, and its early sign-off on the netlist
step top_synth make --no-print-directory top-synth BANK_ABSTRACT_SOURCE=3_place
step early_top make --no-print-directory top-early-synth

wait "$function_group"

# Count the steps
passed=0
failed=0
failures=""
for status in build/ci/*.status; do
  name=$(basename "$status" .status)
  if [ "$(cat "$status")" = pass ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures="$failures $name"
  fi
done
if [ "$passed" -ne 9 ] && [ "$failed" -eq 0 ]; then
  echo "ci: expected 9 steps, found $passed"
  failed=1
fi
echo "ci: failed:${failures:- none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
