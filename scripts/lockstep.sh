#!/usr/bin/env bash
# Clock gate lockstep bench
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=${NCS_OUT:-$root/build/lockstep}
jobs=${LOCKSTEP_JOBS:-2}
rm -rf "$out"
mkdir -p "$out/open"

# Copy the RTL with every module renamed and every gate held open
sources=(rtl/common/*.sv rtl/slice/*.sv rtl/feed/*.sv rtl/top/*.sv rtl/model/fakeram_256x64.v)
modules=$(sed -n 's/^module \([A-Za-z_][A-Za-z0-9_]*\).*/\1/p' "${sources[@]}")
rename=$(for module in $modules; do printf 's/\\b%s\\b/open_%s/g;' "$module" "$module"; done)
for file in "${sources[@]}"; do
  sed "$rename" "$file" > "$out/open/$(basename "$file")"
done
cat > "$out/open/ncs_clock_gate.sv" <<'EOF'
// Clock gate held open
module open_ncs_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  assign gclk = clk;

endmodule
EOF
echo "lockstep: $(echo "$modules" | wc -w) modules copied with every gate open into $out/open"

# Build both designs into one bench
echo "lockstep: building with Verilator on $jobs jobs"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    --top-module lockstep_tb --Mdir "$out/obj" -o lockstep -j "$jobs" \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    rtl/pkg/ncs_pkg.sv tests/lockstep/lockstep_gates.sv tests/lockstep/icg_cell.sv "${sources[@]}" "$out"/open/*.sv "$out"/open/*.v \
    tests/lockstep/lockstep_tb.sv > "$out/build.log" 2>&1; then
  grep -E "%Error" "$out/build.log" | head -20
  echo "lockstep: FAIL, the bench did not build (see $out/build.log)"
  exit 1
fi
program=$out/obj/lockstep

failed=0

# Run one case and expect a pass
expect_pass() {
  local name=$1
  shift
  echo "lockstep: run $name: $*"
  "$program" "$@" 2>&1 | tee "$out/$name.log" | grep --line-buffered "^lockstep: [0-9.]* ns\|first difference\|^lockstep:   \|ERROR"
  if grep -qx "LOCKSTEP PASS" "$out/$name.log"; then
    grep "clock gates$\|comparisons" "$out/$name.log"
    awk '$2 == "gate" { gates++; if ($6 < $8) closed++ } END { printf "lockstep: %d of %d gates closed at least once\n", closed, gates }' \
      "$out/$name.log"
    echo "lockstep: run $name passed"
  else
    tail -n 5 "$out/$name.log"
    echo "lockstep: run $name FAILED"
    failed=1
  fi
}

# Run a faulty gate model and expect the first difference to be reported
expect_fail() {
  local name=$1
  shift
  echo "lockstep: self-test $name: $*"
  "$program" "$@" > "$out/$name.log" 2>&1
  if grep -qx "LOCKSTEP FAIL" "$out/$name.log" && grep -q "first difference" "$out/$name.log"; then
    grep "first difference\|^lockstep:   " "$out/$name.log"
    echo "lockstep: self-test $name failed as it must"
  else
    tail -n 5 "$out/$name.log"
    echo "lockstep: self-test $name FAILED, the bench did not see the faulty gate"
    failed=1
  fi
}

gates=tests/cases/gates/full_scale
expect_pass gates +case=$gates +seed=1 +gate_record="$out/gates.edges"
expect_pass workload +case=tests/cases/workload +seed=2 +repeats=0
expect_fail late +case=$gates +seed=1 +gate_fault=late
expect_fail early +case=$gates +seed=1 +gate_fault=early +gate_replay="$out/gates.edges"

if [ "$failed" -ne 0 ]; then
  echo "lockstep: FAIL"
  exit 1
fi
echo "lockstep: PASS"
