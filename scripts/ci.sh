#!/bin/bash
# landing checks: each step runs, and the last line counts them
set -uo pipefail

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name FAILED"
  fi
}

# signoff prints its verdict last; PARTIAL is the best that --only and --early can give
signoff_step() {
  local log=$1
  shift
  signoff "$@" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] && tail -n 1 "$log" | grep -Eq 'SIGNOFF (PASS|PARTIAL|OPEN)'
}

# a step in the background, its output and status kept for collect
background() {
  local name=$1
  shift
  ( "$@" > "build/ci/$name.out" 2>&1; echo $? > "build/ci/$name.status" ) &
}

collect() {
  local name=$1
  echo "=== $name"
  cat "build/ci/$name.out"
  if [ "$(cat "build/ci/$name.status" 2>/dev/null)" = 0 ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name FAILED"
  fi
}

mkdir -p build/ci
rm -f build/ci/*.status

step tools scripts/check_tools.sh
step lint make --no-print-directory lint

# The bench, coverage and mutants run beside the flow on 6 of the machine's threads, the flow on 8.
background function signoff_step build/ci/function.log run signoff/p2pr.toml -j 6 \
  --only lock,design,bench,coverage,mutants --out build/ci/function
step reset-xcheck scripts/reset_xcheck.sh build/ci/xcheck
step reset-xcheck-selftest scripts/reset_xcheck_selftest.sh
step place make --no-print-directory ci-place
step early signoff_step build/ci/early.log run signoff/p2pr.toml --early build/flow/4_1_global_place.odb --out build/ci/early
step floorplan-selftest make --no-print-directory check-floorplan-cases CASE_ODB=build/flow/4_1_global_place.odb
wait
collect function

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
