#!/bin/bash
# Fault-injection bench of memory BIST: run.sh [-r RTL_ROOT] [-o OUT_DIR] [-a] [-c CORNER] [rtl | synth | final]
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl_root=$root
out=""
runs=+short
corner=slow
while getopts "r:o:ac:" option; do
  case $option in
    r) rtl_root=$(cd "$OPTARG" && pwd) ;;
    o) out=$OPTARG ;;
    a) runs="" ;;
    c) corner=$OPTARG ;;
    *) exit 2 ;;
  esac
done
shift $((OPTIND - 1))
view=${1:-rtl}

kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
sram="$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
out=${out:-$root/build/bist_fault/$view}
mkdir -p "$out"
out=$(cd "$out" && pwd)
cd "$root"

# Storage array of macro m (engine m / 4, bank m % 4) in each view
case $view in
  rtl)   pattern='dut.u_engENGINE.u_banks.g_phase[PHASE].u_BANK_bank.u_macro' ;;
  synth) pattern='dut.u_engENGINE.u_banks.\g_phase[PHASE].u_BANK_bank .u_macro' ;;
  final) pattern='dut.u_engENGINE.\u_banks/g_phase[PHASE].u_BANK_bank/u_macro ' ;;
  *) echo "unknown view $view"; exit 2 ;;
esac

{
  for routine in read write; do
    if [ $routine = read ]; then
      echo "function automatic logic [63:0] read_word(input int macro_index, input int word);"
    else
      echo "task automatic write_word(input int macro_index, input int word, input logic [63:0] value);"
    fi
    echo "  case (macro_index)"
    for macro in $(seq 0 15); do
      bank=$((macro % 4))
      path=$(echo "$pattern" | sed -e "s/ENGINE/$((macro / 4))/" -e "s/PHASE/$((bank % 2))/" \
        -e "s/BANK/$([ $bank -lt 2 ] && echo r || echo t)/")
      if [ $routine = read ]; then
        echo "    $macro: return $path.i_SRAM_1P_behavioral_bm_bist.memory[word];"
      else
        echo "    $macro: $path.i_SRAM_1P_behavioral_bm_bist.memory[word] = value;"
      fi
    done
    if [ $routine = read ]; then
      echo "    default: return 'x;"
      echo "  endcase"
      echo "endfunction"
    else
      echo "    default: ;"
      echo "  endcase"
      echo "endtask"
    fi
  done
} > "$out/macro_access.svh"

# RTL in Verilator, netlists in Icarus, which reads the kit's cell primitives
# A netlist takes about two minutes of Icarus for each BIST run (about 13 timed), so it gets the short set
# unless -a is given.
log=$out/run.log
if [ "$view" = rtl ]; then
  files=$(python3 -c "import json; print(' '.join(json.load(open('$root/design.json'))['files']))")
  sources=""
  for file in $files; do
    sources="$sources $rtl_root/$file"
  done
  verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL \
    --timescale 1ns/1ps --top-module bist_fault_tb -Mdir "$out/obj" -o bench -I"$out" \
    $sram $sources tests/bist/bist_fault_tb.sv > "$out/build.log" 2>&1 \
    || { tail -n 30 "$out/build.log"; echo "bist_fault $view: BUILD FAILED"; exit 1; }
  timeout 600 "$out/obj/bench" > "$log" 2>&1 || true
elif [ "$view" = synth ]; then
  for netlist in build/flagtail/$view.v build/lll_engine/$view.v; do
    [ -f "$netlist" ] || { echo "bist_fault $view: FAIL, no $netlist"; exit 1; }
  done
  iverilog -g2012 -DFUNCTIONAL -o "$out/bench.vvp" -I"$out" -s bist_fault_tb \
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" $sram \
    build/flagtail/$view.v build/lll_engine/$view.v tests/bist/bist_fault_tb.sv > "$out/build.log" 2>&1 \
    || { tail -n 30 "$out/build.log"; echo "bist_fault $view: BUILD FAILED"; exit 1; }
  timeout 7200 vvp -n "$out/bench.vvp" $runs > "$log" 2>&1 || true
else
  # Final netlists of both levels, timed by SDF from sign-off's parasitics, applied as instance parameters
  # In zero delay the clock buffers of the tree switch one after another at the same time, and a flop
  # can capture data launched at the same edge.
  case $corner in
    slow) corner_name=slow_1p08V_125C; selection=max ;;
    typ)  corner_name=typ_1p20V_25C; selection=max ;;
    fast) corner_name=fast_1p32V_m40C; selection=min ;;
    *) echo "unknown corner $corner"; exit 2 ;;
  esac
  top_netlist=${TOP_NETLIST:-build/signoff/flagtail/layout/final.v}
  partition_netlist=${PARTITION_NETLIST:-build/signoff/lll_engine/layout/final.v}
  top_spef=${TOP_SPEF_DIR:-build/signoff/flagtail/parasitics}/$corner_name.spef
  partition_spef=${PARTITION_SPEF_DIR:-build/signoff/lll_engine/parasitics}/$corner_name.spef
  for file in "$top_netlist" "$partition_netlist" "$top_spef" "$partition_spef"; do
    [ -f "$file" ] || { echo "bist_fault $view: FAIL, no $file"; exit 1; }
  done
  echo "netlists $top_netlist $partition_netlist, parasitics $top_spef $partition_spef, $corner corner ($selection delays)" \
    > "$out/views.txt"

  python3 tests/bist/timed_netlist.py models "$out/models.v" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  for level in flagtail lll_engine; do
    if [ $level = flagtail ]; then
      netlist=$top_netlist spef=$top_spef abstract=lll_engine
    else
      netlist=$partition_netlist spef=$partition_spef abstract=""
    fi
    LEVEL=$level CORNER=$corner NETLIST=$netlist PARASITICS=$spef SDF=$out/$level.sdf \
      sta -threads 1 -exit -no_init -no_splash tests/bist/write_sdf.tcl > "$out/sdf_$level.log" 2>&1 \
      || { tail -n 20 "$out/sdf_$level.log"; echo "bist_fault $view: SDF FAILED"; exit 1; }
    python3 tests/bist/timed_netlist.py netlist "$out/models.v" "$netlist" "$out/$level.sdf" $selection \
      "$out/$level.v" $abstract || { echo "bist_fault $view: TIMED NETLIST FAILED"; exit 1; }
  done

  # The SRAM's timed model (no FUNCTIONAL) has the read path that carries the SDF delay.
  iverilog -g2012 -gspecify -o "$out/bench.vvp" -I"$out" -s bist_fault_tb -s bist_clock_check \
    "$out/models.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$out/flagtail.v" "$out/lll_engine.v" \
    tests/bist/bist_fault_tb.sv tests/bist/bist_clock_check.sv > "$out/build.log" 2>&1 \
    || { tail -n 30 "$out/build.log"; echo "bist_fault $view: BUILD FAILED"; exit 1; }
  timeout 14400 stdbuf -oL vvp -n "$out/bench.vvp" $runs > "$log" 2>&1 || true
fi

# A run that stops early has no last line, so the last line decides
grep -E '^(NOTE|BENCH)' "$log" | tail -n 20
if [ "$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)" = "BENCH PASS" ] \
   && ! grep -qE 'BENCH FAIL|Assertion failed|%Error' "$log"; then
  echo "bist_fault $view: PASS"
else
  echo "bist_fault $view: FAIL (see $log)"
  exit 1
fi
