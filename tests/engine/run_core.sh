#!/bin/sh
# Runs the eng_core bench on vector files: run_core.sh [-l LANES] [-s for stress] [NAME or PATH...]
set -e
lanes=4
stress=0
while getopts "l:s" option; do
  case $option in
    l) lanes=$OPTARG ;;
    s) stress=1 ;;
    *) exit 2 ;;
  esac
done
shift $((OPTIND - 1))

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/engine_core/sim$lanes
sources=""
for module in eng_core eng_regfile eng_mularray eng_rsqrt eng_lovasz eng_sequencer; do
  sources="$sources $root/rtl/engine/$module.sv"
done
mkdir -p "$build"
verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-INITIALDLY \
  --top-module eng_core_tb -GNUM_LANES="$lanes" -Mdir "$build" -o sim \
  "$root/tests/engine/eng_core_tb.sv" $sources > "$build/build.log" 2>&1 \
  || { tail -20 "$build/build.log"; exit 1; }

cases=$*
if [ -z "$cases" ]; then
  cases=$(ls "$root"/tests/cases/*.hex | xargs -n 1 basename | sed 's/\.hex$//')
fi

failed=0
for name in $cases; do
  case $name in
    */*) file=$name ;;
    *) file=$root/tests/cases/$name.hex ;;
  esac
  tones=$(grep -c . "$file")
  log=$build/$(basename "$name" .hex).stress$stress.log
  # The run goes on past a failed assertion so that every tone is still checked, and the failures
  # are counted from the log.
  if ! "$build/sim" +cases="$file" +tones="$tones" +stress=$stress +verilator+error+limit+1000000 \
      > "$log" 2>&1; then
    failed=1
  fi
  assertions=$(grep -c 'Assertion failed' "$log" || true)
  verdict=$(grep -E '^(PASS|FAIL)' "$log" || echo 'NO VERDICT')
  if [ "$assertions" -ne 0 ]; then
    verdict=FAIL
  fi
  if [ "$verdict" != PASS ]; then
    failed=1
  fi
  echo "lanes $lanes stress $stress: $(grep -E '^(RESULT|FIGURE)' "$log" | tr '\n' ' ') assertion_failures $assertions $verdict"
done
exit $failed
