#!/usr/bin/env bash
# Four-state reset check
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=${NCS_OUT:-$root/build/own/four_state}
mkdir -p "$out"

# Plant a fault in the self-test
plusargs=()
if [ "${NCS_SELFTEST:-0}" = 1 ]; then
  echo "four_state: self-test, the resets are never asserted"
  plusargs=(+skip_resets)
fi

# Compile the RTL with the testbench
# Icarus says "sorry" about constant selects in always_* blocks and then
# makes the block sensitive to the whole vector, which is harmless here.
# Every other message of that kind fails the check.
echo "four_state: compiling the RTL"
iverilog -g2012 -o "$out/sim" -s four_state_tb \
  rtl/pkg/ncs_pkg.sv rtl/common/*.sv rtl/slice/*.sv rtl/feed/*.sv rtl/top/*.sv \
  rtl/model/fakeram_256x64.v tests/models/icg_cell.v tests/four_state_tb.sv > "$out/compile.log" 2>&1
status=$?
grep -v "sorry: constant selects in always_\* processes" "$out/compile.log"
if [ $status -ne 0 ] || grep -v "sorry: constant selects in always_\* processes" "$out/compile.log" | grep -Eiq "error|sorry"; then
  echo "four_state: FAIL, iverilog stopped (exit $status), see $out/compile.log"
  exit 1
fi

# Run the resets and check the outputs
echo "four_state: simulating"
timeout "${NCS_TIMEOUT:-600}" vvp -n "$out/sim" "${plusargs[@]}" > "$out/sim.log" 2>&1
status=$?
cat "$out/sim.log"
if grep -q "^FOUR-STATE PASS" "$out/sim.log" && [ $status -eq 0 ]; then
  verdict=pass
elif grep -q "^FOUR-STATE FAIL" "$out/sim.log"; then
  verdict=fail
else
  echo "four_state: FAIL, the simulation gave no verdict (exit $status)"
  exit 1
fi

if [ "${NCS_SELFTEST:-0}" = 1 ]; then
  if [ $verdict = fail ]; then
    echo "four_state: SELF-TEST PASS, the unreset outputs were caught"
    exit 0
  fi
  echo "four_state: SELF-TEST FAIL, outputs without a reset were not caught"
  exit 1
fi
[ $verdict = pass ] && echo "four_state: PASS" || echo "four_state: FAIL"
[ $verdict = pass ]
