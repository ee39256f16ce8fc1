#!/bin/sh
# Builds the eng_rsqrt unit bench with Verilator and checks every result against the reference model,
# once without and once with stress.
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/engine_core/rsqrt
mkdir -p "$build"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-INITIALDLY --top-module eng_rsqrt_tb \
  -Mdir "$build" -o sim "$root/tests/engine/eng_rsqrt_tb.sv" "$root/rtl/engine/eng_rsqrt.sv" \
  > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; exit 1; }
for stress in 0 1; do
  "$build/sim" +out="$build/results$stress.txt" +stress=$stress > "$build/sim$stress.log" 2>&1
  echo "stress $stress:"
  python3 "$root/tests/engine/check_rsqrt.py" "$build/results$stress.txt" 50000
done
