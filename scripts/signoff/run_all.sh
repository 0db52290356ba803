#!/usr/bin/env bash
# Project sign-off scripts
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=$root/build/own/run_all
own=$root/build/own
source_root=$root
export TMPDIR=${TMPDIR:-/tmp}

# Point every script at the ECO'd slice for the ECO variant
# The top's database is the frozen one, and the four-state run takes the
# patched RTL from the ECO's copy of the repository.
if [ "${NCS_VARIANT:-frozen}" = eco ]; then
  echo "=== variant: the ECO'd slice in every instance"
  out=$root/build/own/run_all_eco
  own=$root/build/own/eco
  source_root=$root/build/eco/src
  export NCS_SLICE_DATABASE=$root/build/eco/slice/6_eco.odb
  export NCS_SLICE_NETLIST=$root/build/so/slice_eco/layout/final.v
  export NCS_SLICE_SPEF_SLOW=$root/build/so/slice_eco/parasitics/SS.spef
  export NCS_SLICE_SPEF_FAST=$root/build/so/slice_eco/parasitics/FF.spef
  export NCS_TOP_NETLIST=$root/build/so/top_eco/layout/final.v
  export NCS_TOP_SPEF_SLOW=$root/build/so/top_eco/parasitics/SS.spef
  export NCS_TOP_SPEF_FAST=$root/build/so/top_eco/parasitics/FF.spef
  export NCS_IR_REPORTS="slice $root/build/so/slice_eco/report.json top $root/build/so/top_eco/report.json"
fi
mkdir -p "$out"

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

step four_state env NCS_OUT="$own/four_state" "$source_root/scripts/signoff/four_state.sh"
step four_state_selftest env NCS_SELFTEST=1 NCS_OUT="$own/four_state_selftest" "$source_root/scripts/signoff/four_state.sh"
step scan_shift env NCS_OUT="$own/scan_shift" scripts/signoff/scan_shift.sh slice feed top
step scan_shift_selftest env NCS_SELFTEST=1 NCS_OUT="$own/scan_shift_selftest" scripts/signoff/scan_shift.sh slice
step targets openroad_script scripts/signoff/targets.tcl
step targets_selftest env NCS_SELFTEST=1 openroad -no_init -exit -threads 1 scripts/signoff/targets.tcl
step flat_timing env NCS_OUT="$own/flat_timing/final" sta -no_init -exit scripts/signoff/flat_timing.tcl
step flat_timing_selftest_parasitics bash -c 'out=$1/flat_timing/unmerged; env NCS_FLAT_UNMERGED=1 NCS_FLAT_RUNS="func fast hold" NCS_OUT=$out sta -no_init -exit scripts/signoff/flat_timing.tcl; grep -q "parasitics incomplete" $out/func_fast_hold.log && echo "flat_timing: the unmerged SPEFs were refused"' - "$own"
step flat_timing_selftest env NCS_SELFTEST=1 NCS_FLAT_INPUTS=placed NCS_FLAT_RUNS="func slow setup" \
  NCS_OUT="$own/flat_timing/selftest" sta -no_init -exit scripts/signoff/flat_timing.tcl
step flat_timing_selftest_gates bash -c 'out=$1/flat_timing/test_mode; env NCS_FLAT_HOLD_TEST_MODE=1 NCS_FLAT_INPUTS=placed NCS_FLAT_RUNS="shift slow setup" NCS_OUT=$out sta -no_init -exit scripts/signoff/flat_timing.tcl; grep -q "registers untimed behind" $out/shift_slow_setup.log && echo "flat_timing: the gated registers left untimed by test_mode were caught"' - "$own"

# Compare the ECO'd slice's endpoints with the closed slice's
if [ "${NCS_VARIANT:-frozen}" = eco ]; then
  step eco_endpoints python3 scripts/eco_endpoints.py --closed "$root/build/so/slice_full" \
    --eco "$root/build/so/slice_eco" --out "$own/eco_endpoints"
fi

echo
if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
