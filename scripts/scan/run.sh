#!/usr/bin/env bash
# Scan-shift simulation of one level's netlist with Verilator
# Usage: scripts/scan/run.sh LEVEL NETLIST CHAIN_REPORT [NETLIST_OF_A_PARTITION ...]
# Work files go to SCAN_WORK (build/LEVEL/scan_sim by default); THREADS sets Verilator's jobs.

set -euo pipefail

if [ $# -lt 3 ]; then
  echo "usage: $0 LEVEL NETLIST CHAIN_REPORT [PARTITION_NETLIST ...]" >&2
  exit 2
fi
level=$1
netlist=$2
report=$3
shift 3
partitions=("$@")

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${SCAN_WORK:-build/$level/scan_sim}
threads=${THREADS:-4}
seed=${SEED:-1}
cell_lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

for file in "$netlist" "$report" "${partitions[@]}" "$cell_lib"; do
  if [ ! -s "$file" ]; then
    echo "scan shift: missing or empty $file" >&2
    exit 1
  fi
done
for tool in yosys verilator python3; do
  command -v $tool > /dev/null || { echo "scan shift: $tool not found" >&2; exit 1; }
done
mkdir -p "$work"
start=$(date +%s)

# Cell models
# Yosys turns the kit's Liberty into Verilog. It leaves out the clock gates, whose function is a
# state table, so they come from our own models.
yosys -q -l "$work/cells.log" -p "read_liberty -ignore_miss_func $cell_lib; write_verilog -noattr $work/cells.v"

# Testbench
python3 "$root/scripts/scan/make_bench.py" --level "$level" --netlist "$netlist" --report "$report" \
  --out "$work/scan_bench.sv" --seed "$seed"

# Build
# Verilator has two states only, so every register and undriven net starts from a random value
# (x-initial unique with rand-reset 2); an unknown that reached scan_out would show as a mismatch.
verilator --binary --timing -j "$threads" --build-jobs "$threads" -CFLAGS -O0 \
  --timescale 1ns/1ps --x-assign unique --x-initial unique \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
  --top-module scan_bench --Mdir "$work/obj" -o scan_bench \
  "$work/cells.v" "$root/scripts/scan/clock_gates.v" "$root/scripts/scan/sram_stub.v" \
  "${partitions[@]}" "$netlist" "$work/scan_bench.sv" > "$work/build.log" 2>&1 || {
  tail -30 "$work/build.log"
  echo "scan shift: build failed, see $work/build.log" >&2
  exit 1
}
built=$(date +%s)

# Shift
set +e
"$work/obj/scan_bench" +verilator+rand+reset+2 +verilator+seed+"$seed" > "$work/shift.log" 2>&1
status=$?
set -e
finished=$(date +%s)
cat "$work/shift.log"
echo "scan shift: build $((built - start)) s, shift $((finished - built)) s"
if [ $status -ne 0 ] || ! grep -q "^SCAN SHIFT PASS" "$work/shift.log"; then
  echo "scan shift: $level FAILED" >&2
  exit 1
fi
