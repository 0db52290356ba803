#!/usr/bin/env bash
# Continuous integration checks
set -u
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
cores=${CI_CORES:-8}
passed=0
failed=0
failures=()

# Run one named step and count it
step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAILED in $((SECONDS - start)) s"
  fi
}

source scripts/ci_verdict.sh

# Start one named step in the background
# Its output goes to its log, and collect prints it when the step ends.
names=()
pids=()
background() {
  local name=$1
  shift
  echo "=== $name: started: $*"
  ( "$@" > "build/ci/$name.log" 2>&1 ) &
  names+=("$name")
  pids+=($!)
}

# Wait for the background steps and count them
collect() {
  local index
  for index in "${!pids[@]}"; do
    local name=${names[$index]}
    if wait "${pids[$index]}"; then
      passed=$((passed + 1))
      echo "=== $name: passed"
      tail -n 3 "build/ci/$name.log"
    else
      failed=$((failed + 1))
      failures+=("$name")
      echo "=== $name: FAILED"
      tail -n 40 "build/ci/$name.log"
    fi
  done
}

mkdir -p build/ci

step model python3 -m unittest discover -s model -v
step lock signoff lock
step power-sources python3 scripts/power_sources.py --check
step eco-endpoints-selftest python3 scripts/eco_endpoints.py --selftest

# Run the function checks side by side with the flow
# The four sign-off runs share the cores, and the flow takes CI_CORES of its own.
share=$(( cores / 4 > 0 ? cores / 4 : 1 ))
for level in ncs_slice ncs_feed ncs_top; do
  background "$level-function" verdict build/ci/$level-function.out run signoff/$level.toml -j "$share" \
    --only lock,design,bench,coverage,mutants --out build/ci/$level-function
done

# Check the patched model and RTL of the late ECO on the ECO's copy of the repository
background ncs_slice_eco-function bash -c "make --no-print-directory eco-source && \
  (cd build/eco/src && python3 -m unittest discover -s model) && \
  source scripts/ci_verdict.sh && verdict build/ci/ncs_slice_eco-function.out run signoff/ncs_slice_eco.toml -j $share \
  --only lock,design,bench,coverage,mutants --out build/ci/ncs_slice_eco-function"

# Compare the gated design with every gate held open, cycle by cycle
step lockstep make --no-print-directory lockstep LOCKSTEP_JOBS=2

# Place the slice through global placement and hold every level's constraints
step early make ci-early NUM_CORES="$cores"

# Hold the placed slice to the floorplan and scan targets
step floorplan-targets make ci-floorplan NUM_CORES="$cores"

collect

echo
if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
