#!/usr/bin/env bash
# Scan shift simulation
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
source scripts/signoff/levels.sh
out=${NCS_OUT:-$root/build/own/scan_shift}
selftest=${NCS_SELFTEST:-0}
levels=("$@")
if [ ${#levels[@]} -eq 0 ]; then
  levels=(slice feed top)
  [ "$selftest" = 1 ] && levels=(slice)
fi
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$out"

# Build cell models for every threshold voltage
# The kit ships RVT models only. Each module is repeated with the LVT and
# SLVT suffixes, and each flop output gets 20 ps of delay so that a zero-delay
# clock tree cannot race the chain.
echo "scan_shift: building cell models from $cells"
for file in "$cells"/asap7sc7p5t_*.v "$cells"/empty.v; do
  [ -f "$file" ] || { echo "scan_shift: FAIL, $file is missing"; exit 1; }
done
awk '
  /^[ \t]*primitive / { name = $2; sub(/\(.*/, "", name); keep = !(name in seen); seen[name] = 1; inside = "primitive" }
  inside == "primitive" { if (keep) print; if (/endprimitive/) inside = ""; next }
  /^[ \t]*module / { inside = "module"; text = "" }
  inside == "module" {
    text = text $0 "\n"
    if (/endmodule/) {
      inside = ""
      gsub(/buf \(QN, /, "buf #0.02 (QN, ", text)
      gsub(/buf \(Q, /, "buf #0.02 (Q, ", text)
      n = split("R L SL", flavours, " ")
      for (i = 1; i <= n; i++) {
        copy = text
        gsub(/_ASAP7_75t_R/, "_ASAP7_75t_" flavours[i], copy)
        printf "`celldefine\n%s`endcelldefine\n", copy
      }
    }
    next
  }
  /^`timescale/ && !stamped { print; stamped = 1 }
' "$cells"/asap7sc7p5t_*.v "$cells"/empty.v > "$out/cells.v"
echo "scan_shift: $(grep -c '^ *module' "$out/cells.v") cell models"

failed=0
partition_chains=()
partition_netlists=()
for level in "${levels[@]}"; do
  if ! database=$(level_database "$level"); then
    echo "scan_shift: $level FAIL, no database"
    failed=1
    continue
  fi
  folder=$out/$level
  mkdir -p "$folder"
  echo "scan_shift: $level, tracing chains in $database"

  # Trace the chains and write the netlist
  if ! env NCS_DATABASE="$database" NCS_OUT="$folder" NCS_PARTITION_CHAINS="${partition_chains[*]:-}" \
      openroad -no_init -exit -threads 1 scripts/signoff/scan_chains.tcl > "$folder/chains.log" 2>&1; then
    grep "^scan_chains" "$folder/chains.log"
    echo "scan_shift: $level FAIL, the chains could not be traced"
    failed=1
    continue
  fi
  grep "^scan_chains" "$folder/chains.log"

  # Compile the netlist with the cells, the SRAM and any partition
  # Icarus says "sorry" about ifnone on edge-sensitive paths in the kit's
  # flop models, which only concern timing.
  if ! iverilog -g2012 -o "$folder/sim" -s scan_shift_tb -I "$folder" "$out/cells.v" rtl/model/fakeram_256x64.v \
      "${partition_netlists[@]}" "$folder/netlist.v" scripts/signoff/scan_shift_tb.sv > "$folder/compile.log" 2>&1 ||
     grep -v "sorry: ifnone with an edge-sensitive path" "$folder/compile.log" | grep -Eiq "error|sorry"; then
    grep -v "sorry: ifnone with an edge-sensitive path" "$folder/compile.log" | head -20
    echo "scan_shift: $level FAIL, iverilog stopped, see $folder/compile.log"
    failed=1
    continue
  fi

  # Shift
  echo "scan_shift: $level, shifting"
  timeout "${NCS_TIMEOUT:-1800}" vvp -n "$folder/sim" > "$folder/sim.log" 2>&1
  status=$?
  cat "$folder/sim.log"
  if [ $status -ne 0 ] || ! grep -q "^SCAN SHIFT PASS" "$folder/sim.log"; then
    grep -q "^SCAN SHIFT" "$folder/sim.log" || echo "scan_shift: the simulation gave no verdict (exit $status)"
    echo "scan_shift: $level FAIL"
    failed=1
  else
    echo "scan_shift: $level PASS"
  fi

  # Offer the partition to the top
  case $level in
    slice|feed)
      partition_chains+=("ncs_$level" "$folder/chains.txt")
      partition_netlists+=("$folder/netlist.v")
      ;;
  esac
done

if [ "$selftest" = 1 ]; then
  if [ $failed = 1 ]; then
    echo "scan_shift: SELF-TEST PASS, the bypassed flop was caught"
    exit 0
  fi
  echo "scan_shift: SELF-TEST FAIL, the bypassed flop was not caught"
  exit 1
fi
[ $failed = 0 ] && echo "scan_shift: PASS" || echo "scan_shift: FAIL"
exit $failed
