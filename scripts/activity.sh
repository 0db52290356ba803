#!/usr/bin/env bash
# Busy share of macros and units over the workload run
set -u
cd "$(dirname "$0")/.."

out=${ACTIVITY_OUT:-build/activity}
cores=${NUM_CORES:-2}
run=${ACTIVITY_RUN:-+test=workload}
rm -rf "$out"
mkdir -p "$out"

# Build the locked bench with the probe bound in
echo "activity: building the bench with tests/activity/activity_probe.sv"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j "$cores" \
  --top-module ncs_tb -o bench --Mdir "$out/obj" \
  rtl/pkg/ncs_pkg.sv rtl/common/*.sv rtl/slice/*.sv rtl/feed/*.sv rtl/top/*.sv \
  rtl/model/fakeram_256x64.v tests/models/icg_cell.v tb/ncs_tb.sv tests/activity/activity_probe.sv \
  > "$out/build.log" 2>&1 || { tail -n 20 "$out/build.log"; echo "activity: FAIL, the build failed"; exit 1; }

# Run the workload as sign-off does
echo "activity: running $run +period_ns=1"
"$out/obj/bench" $run +period_ns=1 > "$out/run.log" 2>&1
echo "activity: bench exit status $?"
verdict=$(grep -v '^- ' "$out/run.log" | grep -v '^ACTIVITY' | grep -v '^$' | tail -n 1)
if [ "$verdict" != "BENCH PASS" ]; then
  grep -E "ERROR|BENCH" "$out/run.log" | head -n 20
  echo "activity: FAIL, the run did not pass, so its counts are not the workload's"
  exit 1
fi

# Tabulate the counts
grep '^ACTIVITY ' "$out/run.log" | awk '
  {
    name = $3
    sub(/^ncs_tb\.dut\.?/, "", name)
    sub(/\.?u_activity_[a-z]*$/, "", name)
    if ($2 == "unit") {
      label = $3
      sub(/^.*u_activity_/, "", label)
      name = (name == "" ? "ncs_top" : name) ": " label
    }
    share = $5 > 0 ? 100 * $4 / $5 : 0
    printf "%-6s %-44s %9d of %9d  %6.2f%%\n", $2, name, $4, $5, share | "sort -k 2,2"
    count[$2]++
  }
  END {
    close("sort -k 2,2")
    printf "activity: %d macros, %d units\n", count["macro"], count["unit"]
    if (count["macro"] != 25 || count["unit"] != 8) {
      print "activity: FAIL, expected 25 macros and 8 units"
      exit 1
    }
  }' | tee "$out/activity.txt"
status=${PIPESTATUS[1]}
[ "$status" = 0 ] || exit 1
echo "activity: PASS, table in $out/activity.txt"
