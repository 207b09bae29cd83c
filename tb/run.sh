#!/bin/sh
# Build the top-level testbench once and run every bench run
set -u
cd "$(dirname "$0")/.."

build=build/bench/run
period=1.111
runs="workload miss evict format overflow tamper credits axi reset_core reset_axi reset_both region reencrypt"

defines=${BENCH_DEFINES:-}
mkdir -p "$build"

# build as the sign-off bench check does, with unknown start values
echo "building the bench in $build"
rtl="rtl/koala_pkg.sv $(ls rtl/*.sv | grep -v '/koala_pkg.sv$')"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 3 $defines \
    --x-initial unique --x-assign unique --top-module koala_tb -Mdir "$build/obj" \
    $rtl rtl/macros/*.sv tb/models/*.sv tb/*.sv > "$build/build.log" 2>&1; then
  echo "the bench does not build, see $build/build.log"
  exit 1
fi

# Run each, judged by its last line before the simulator's own report. A run listed in tb/misses with seed 1
# must fail, as a known miss. The reset runs start from random flop and SRAM contents under a fixed seed, as the
# sign-off's netlist runs do from seeds of their own.
passed=0
failed=0
missed=0
for run in $runs; do
  log="$build/$run.log"
  case $run in
    reset_core) start_state="+verilator+rand+reset+2 +verilator+seed+3" ;;
    reset_axi) start_state="+verilator+rand+reset+2 +verilator+seed+4" ;;
    reset_both) start_state="+verilator+rand+reset+2 +verilator+seed+5" ;;
    *) start_state="+verilator+seed+1" ;;
  esac
  start=$(date +%s.%N)
  "$build/obj/Vkoala_tb" "+test=$run" $start_state "+period_ns=$period" > "$log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | grep -v '^FIGURE ' | grep -v '^ *$' | tail -n 1)
  listed=$(grep "^$run 1 " tb/misses || true)
  if [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
    if [ -n "$listed" ]; then
      failed=$((failed + 1))
      verdict="pass, but listed as a miss"
    else
      passed=$((passed + 1))
      verdict=pass
    fi
  elif [ -n "$listed" ]; then
    missed=$((missed + 1))
    verdict="FAIL (known miss)"
  else
    failed=$((failed + 1))
    verdict=FAIL
  fi
  printf '%-11s %s in %.1f s' "$run" "$verdict" "$seconds"
  grep '^FIGURE ' "$log" | tr '\n' ' ' | sed 's/^/  /'
  echo
  if [ "$verdict" != pass ]; then
    grep -m 1 '^ERROR' "$log" | cut -c 1-200 | sed 's/^/            /'
  fi
done
echo "$passed passed, $failed failed, $missed known misses"
[ "$failed" -eq 0 ]
