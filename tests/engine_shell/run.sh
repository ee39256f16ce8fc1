#!/bin/bash
# Build and run the engine shell testbench with Verilator and the PDK's functional SRAM model.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/engine_shell
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$out"
cd "$root"

verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
  +define+FUNCTIONAL --top-module tb_engine_shell -Mdir "$out/obj" -o tb_engine_shell \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  rtl/common/reset_sync.sv \
  rtl/engine/sram_256x64.sv \
  rtl/engine/eng_status_store.sv \
  rtl/engine/eng_banks.sv \
  rtl/engine/eng_boundary.sv \
  rtl/engine/lll_engine.sv \
  tests/engine_shell/shell_bench_pkg.sv \
  tests/engine_shell/core_harness.sv \
  tests/engine_shell/tb_engine_shell.sv \
  > "$out/build.log" 2>&1 || { tail -n 30 "$out/build.log"; exit 1; }

# An assertion stops the run without the last line, so the last line decides.
"$out/obj/tb_engine_shell" "$@" 2>&1 | tee "$out/run.log"
tail -n 20 "$out/run.log" | grep -q '^BENCH PASS$'
! grep -qE '^ERROR|BENCH FAIL|Assertion failed' "$out/run.log"
