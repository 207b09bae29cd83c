#!/bin/sh
# Run the bench's random runs under more seeds
set -u
cd "$(dirname "$0")/.."

build=build/bench/run
bench=$build/obj/Vkoala_tb
runs=${SEED_RUNS:-"miss evict evict_stall reset_core reset_axi reset_both"}
seeds=${SEEDS:-"2 3 4 5 6 7 8 9 10 11 12"}
if [ ! -x "$bench" ]; then
  echo "no bench in $bench: run make bench first"
  exit 1
fi

# Every run must pass under every seed, except the known misses in tb/misses,
# which must fail.
status=0
for run in $runs; do
  for seed in $seeds; do
    log="$build/$run.seed$seed.log"
    # the reset runs also start from random contents of that seed
    case $run in
      reset_*) start_state="+verilator+rand+reset+2 +verilator+seed+$seed" ;;
      *) start_state="+verilator+seed+1" ;;
    esac
    "$bench" $start_state "+test=$run" "+seed=$seed" +period_ns=1.111 > "$log" 2>&1
    last=$(grep -v '^- ' "$log" | grep -v '^FIGURE ' | grep -v '^ *$' | tail -n 1)
    listed=$(grep "^$run $seed " tb/misses || true)
    if [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
      if [ -n "$listed" ]; then
        echo "$run seed $seed passes but is listed as a miss"
        status=1
      else
        echo "$run seed $seed pass"
      fi
    elif [ -n "$listed" ]; then
      echo "$run seed $seed FAIL (known miss: ${listed#"$run $seed "})"
    else
      echo "$run seed $seed FAIL, see $log"
      grep -m 3 -e 'ERROR' -e 'BENCH FAIL' "$log" | sed 's/^/  /'
      status=1
    fi
  done
done
exit $status
