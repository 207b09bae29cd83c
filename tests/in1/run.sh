#!/usr/bin/env bash
# IN-1 inclusion stall case
set -uo pipefail

# take the RTL folder from the first argument, else $RTL, else rtl/, and pass plusargs on
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL:-$root/rtl}
if [ $# -gt 0 ] && [ "${1#+}" = "$1" ]; then
  rtl=$1
  shift
fi
if [ ! -f "$rtl/koala_mie.sv" ]; then
  echo "in1: no koala_mie.sv in $rtl"
  echo "0 passed, 1 failed"
  exit 1
fi
rtl=$(cd "$rtl" && pwd)
build=${BUILD:-$root/build/in1}
case_file=$root/tests/cases/in1_requests.txt
mkdir -p "$build"

# collect the RTL under test, the SRAM and cell models and the case
sources=("$rtl/koala_pkg.sv")
for file in "$rtl"/*.sv "$rtl"/macros/*.sv; do
  [ "$(basename "$file")" = koala_pkg.sv ] && continue
  sources+=("$file")
done
sources+=("$root/tb/models/ICGx1_ASAP7_75t_R.sv" "$root/tests/in1/koala_in1_case.sv")

# rebuild only when the RTL folder or a source changed
digest=$( (echo "$rtl"; cat "${sources[@]}") | sha1sum | cut -c1-16)
obj=$build/obj
if [ -x "$obj/case" ] && [ "$(cat "$build/digest" 2>/dev/null)" = "$digest" ]; then
  echo "in1: sources unchanged, reusing the build"
else
  echo "in1: building $rtl with Verilator"
  start=$(date +%s)
  rm -f "$build/digest"
  if ! verilator --binary --timing -j 4 -CFLAGS -O1 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
       --top-module koala_in1_case --Mdir "$obj" -o case "${sources[@]}" > "$build/build.log" 2>&1; then
    grep -i "error" "$build/build.log" | head -n 20
    echo "in1: build failed, see $build/build.log"
    echo "0 passed, 1 failed"
    exit 1
  fi
  echo "$digest" > "$build/digest"
  echo "in1: built in $(( $(date +%s) - start )) s"
fi

# predict every request with the reference model
expect_digest=$(cat "$case_file" "$root/model/koala_model.py" "$root/tests/in1/expect.py" | sha1sum | cut -c1-16)
expect=$build/expect.txt
if [ ! -s "$expect" ] || [ "$(cat "$build/expect_digest" 2>/dev/null)" != "$expect_digest" ]; then
  rm -f "$expect" "$build/expect_digest"
  if ! python3 "$root/tests/in1/expect.py" "$case_file" "$expect.part"; then
    echo "in1: the reference model gives no expectations"
    echo "0 passed, 1 failed"
    exit 1
  fi
  mv "$expect.part" "$expect"
  echo "$expect_digest" > "$build/expect_digest"
fi

# run the case, judged by its last line
echo "in1: running on $rtl"
start=$(date +%s)
"$obj/case" "+expect=$expect" "$@" | tee "$build/run.log"
echo "in1: ran in $(( $(date +%s) - start )) s, log $build/run.log"
if grep -v '^- ' "$build/run.log" | tail -n 1 | grep -q "^[1-9][0-9]* passed, 0 failed$"; then
  echo "in1 pass"
else
  echo "in1 FAIL"
  exit 1
fi
