#!/bin/bash
# Project tests
set -u
cd "$(dirname "$0")/.."

mkdir -p build/tests
checks=${SIGNOFF_CHECKS:-lock,design,bench,coverage,mutants}
jobs=${SIGNOFF_JOBS:-5}

# Run one step, with its output in its own log
step() {
  local name=$1
  shift
  local start=$(date +%s)
  echo "test: $name started"
  if "$@" > build/tests/$name.log 2>&1; then
    echo "test: $name passed in $(( $(date +%s) - start )) s"
    echo passed > build/tests/$name.status
  else
    echo "test: $name FAILED in $(( $(date +%s) - start )) s"
    echo failed > build/tests/$name.status
  fi
}

# Run the flows in order, beside the two function checks
flows() {
  step flow-complex make --no-print-directory ci-flow-complex
  step floorplan-cluster make --no-print-directory ci-floorplan-cluster
  step early-cluster make --no-print-directory ci-early-cluster
}

rm -f build/tests/*.status

# Make the top's patched copy first, since the top's checks and flows read it:
# a patch that no longer applies fails here
step patched-copy make --no-print-directory src
step signoff-cluster signoff run -j "$jobs" signoff/bct_cluster.toml --only "$checks" --out build/signoff/ci.bct_cluster &
step signoff-complex signoff run -j "$jobs" signoff/bct_complex.toml --only "$checks" --out build/signoff/ci.bct_complex &
flows &
wait

# Show the verdicts and the failures
passed=0
failed=0
for name in patched-copy signoff-cluster signoff-complex flow-complex floorplan-cluster early-cluster; do
  status=$(cat build/tests/$name.status 2>/dev/null || echo failed)
  if [ "$status" = passed ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "test: $name FAILED, last lines of build/tests/$name.log:"
    tail -15 build/tests/$name.log | sed 's/^/  /'
  fi
  grep -h "^SIGNOFF \|passed in" build/tests/$name.log 2>/dev/null | sed "s/^/test: $name: /"
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
