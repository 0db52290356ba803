#!/usr/bin/env bash
# Project sign-off scripts
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=$root/build/own/run_all
mkdir -p "$out"
export TMPDIR=${TMPDIR:-/tmp}

passed=0
failed=0
failures=()

# Run one named step, keep its log and count it
step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  "$@" 2>&1 | tee "$out/$name.log"
  local status=${PIPESTATUS[0]}
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "=== $name: passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAILED (exit $status) in $((SECONDS - start)) s"
  fi
}

# Check that the tools are installed
for tool in iverilog vvp openroad sta python3; do
  if ! command -v $tool > /dev/null; then
    echo "=== tools: $tool is not installed"
    failed=$((failed + 1))
    failures+=("tools")
  fi
done

openroad_script() {
  openroad -no_init -exit -threads 1 "$@"
}

step four_state scripts/signoff/four_state.sh
step four_state_selftest env NCS_SELFTEST=1 NCS_OUT="$root/build/own/four_state_selftest" scripts/signoff/four_state.sh
step scan_shift scripts/signoff/scan_shift.sh slice feed top
step scan_shift_selftest env NCS_SELFTEST=1 NCS_OUT="$root/build/own/scan_shift_selftest" scripts/signoff/scan_shift.sh slice
step targets openroad_script scripts/signoff/targets.tcl
step targets_selftest env NCS_SELFTEST=1 openroad -no_init -exit -threads 1 scripts/signoff/targets.tcl
step flat_timing sta -no_init -exit scripts/signoff/flat_timing.tcl
step flat_timing_selftest_parasitics bash -c 'out=build/own/flat_timing/unmerged; env NCS_FLAT_UNMERGED=1 NCS_FLAT_RUNS="func fast hold" NCS_OUT=$PWD/$out sta -no_init -exit scripts/signoff/flat_timing.tcl; grep -q "parasitics incomplete" $out/func_fast_hold.log && echo "flat_timing: the unmerged SPEFs were refused"'
step flat_timing_selftest env NCS_SELFTEST=1 NCS_FLAT_INPUTS=placed NCS_FLAT_RUNS="func slow setup" \
  NCS_OUT="$root/build/own/flat_timing/selftest" sta -no_init -exit scripts/signoff/flat_timing.tcl

echo
if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
