#!/bin/sh
# Unit benches of the top-level units. Usage: tests/top/run.sh [bench ...]
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out="$root/build/top_rtl/bench"
rtl="$root/rtl/common/reset_sync.sv $root/rtl/common/reset_sync_full.sv $root/rtl/top/top_*.sv"

benches=${*:-"regs_tb dispatcher_tb collector_tb bist_tb"}
failed=0

for bench in $benches; do
  mkdir -p "$out/$bench"
  log="$out/$bench/run.log"

  if ! verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal --assert --top-module "$bench" -Mdir "$out/$bench/obj" \
       $rtl "$root/tests/top/$bench.sv" > "$out/$bench/build.log" 2>&1; then
    echo "$bench: BUILD FAILED (see $out/$bench/build.log)"
    failed=1
    continue
  fi

  if ! timeout 120 "$out/$bench/obj/V$bench" > "$log" 2>&1; then
    echo "$bench: RUN FAILED (see $log)"
    failed=1
    continue
  fi

  if [ "$(grep -v "^- " "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -qE "BENCH FAIL|ERROR|Assertion failed|%Error" "$log"; then
    echo "$bench: PASS"
  else
    echo "$bench: FAIL (see $log)"
    failed=1
  fi
done

exit $failed
