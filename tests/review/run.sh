#!/usr/bin/env bash
# Directed cases for the sequencer and station sizes
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/review_cases/run
mkdir -p "$build"
cases=${CASES:-"tr1 tr2 tr3 tr4 tr5 tr6 tr7 tr8 tr13 tr14 tr15 tr16 tr17 tr18 tr19 tr20 re1 incl pm3 shallow tr2_incl tr3_incl join46 join_queue in5_touch stop_l1 stop_l1_block reset_outputs"}
jobs=${JOBS:-3}

# collect the RTL, the SRAM and cell models and the bench packages
sources=("$root/rtl/koala_pkg.sv")
for file in "$root"/rtl/*.sv "$root"/rtl/macros/*.sv; do
  [ "$(basename "$file")" = koala_pkg.sv ] && continue
  sources+=("$file")
done
sources+=("$root/tb/models/ICGx1_ASAP7_75t_R.sv" "$root/tb/koala_tb_pkg.sv" "$root/tb/koala_tb_reference_pkg.sv"
         "$root/tests/review/koala_review_cases.sv")

# rebuild only when a source changed
digest=$(cat "${sources[@]}" | sha1sum | cut -c1-16)
if [ -x "$build/obj/cases" ] && [ "$(cat "$build/digest" 2>/dev/null)" = "$digest" ]; then
  echo "review: sources unchanged, reusing the build"
else
  echo "review: building with Verilator"
  rm -f "$build/digest"
  if ! verilator --binary --timing -j "$jobs" -CFLAGS -O0 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
       --top-module koala_review_cases --Mdir "$build/obj" -o cases "${sources[@]}" > "$build/build.log" 2>&1; then
    grep -i "error" "$build/build.log" | head -n 20
    echo "review: build failed"
    echo "0 passed, 1 failed"
    exit 1
  fi
  echo "$digest" > "$build/digest"
fi

# run the cases $jobs at a time, each into its own log
echo "review: running $cases"
export build
export extra="$*"
printf '%s\n' $cases | xargs -P "$jobs" -I {} sh -c \
  'start=$(date +%s); "$build/obj/cases" "+case={}" $extra > "$build/{}.log" 2>&1; echo $(( $(date +%s) - start )) > "$build/{}.seconds"'

# judge each case by its own last line
passed=0
failed=0
for name in $cases; do
  log=$build/$name.log
  grep -e '^\[.*FAIL' -e '^FIGURE' -e 'stuck' "$log" | head -n 24 | sed 's/^/  /'
  if tail -n 5 "$log" | grep -q "^[1-9][0-9]* passed, 0 failed$"; then
    passed=$((passed + 1))
    echo "$name pass in $(cat "$build/$name.seconds") s"
  else
    failed=$((failed + 1))
    echo "$name FAIL in $(cat "$build/$name.seconds") s, see $log"
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
