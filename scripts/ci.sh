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

# Accept only a sign-off verdict that is not FAIL or ERROR
verdict() {
  local log=$1
  shift
  signoff "$@" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  tail -n 1 "$log" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)' && [ "$status" -eq 0 ]
}

mkdir -p build/ci

step model python3 -m unittest discover -s model -v
step lock signoff lock
step power-sources python3 scripts/power_sources.py --check

for level in ncs_slice ncs_feed ncs_top; do
  step "$level-function" verdict build/ci/$level-function.log run signoff/$level.toml -j "$cores" \
    --only lock,design,bench,coverage,mutants --out build/ci/$level-function
done

# Place the slice through global placement and hold every level's constraints
step early make ci-early NUM_CORES="$cores"

# Hold the placed slice to the floorplan and scan targets
step floorplan-targets make ci-floorplan NUM_CORES="$cores"

echo
if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
