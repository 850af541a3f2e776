#!/bin/bash
# Project tests
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
mkdir -p build/tests

# Run one step and count it
step() {
  local name=$1
  shift
  local log=build/tests/$name.log
  local start=$(date +%s)
  echo "test: $name started"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "test: $name passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "test: $name FAILED in $(( $(date +%s) - start )) s, last lines of $log:"
    tail -15 "$log" | sed 's/^/  /'
  fi
}

# Sign-off's function checks of both levels
checks=${SIGNOFF_CHECKS:-lock,design,bench}
step signoff-cluster signoff run signoff/bct_cluster.toml --only "$checks" --out build/signoff/ci.bct_cluster
step signoff-complex signoff run signoff/bct_complex.toml --only "$checks" --out build/signoff/ci.bct_complex

# Partition flow to global placement, its checks, equivalence and early sign-off
step flow-complex make --no-print-directory ci-flow-complex

# Top placement, floorplan check and early sign-off
step floorplan-cluster make --no-print-directory ci-floorplan-cluster
step early-cluster make --no-print-directory ci-early-cluster

# Summary
[ ${#failures[@]} -eq 0 ] || echo "test: failed: ${failures[*]}"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
