#!/usr/bin/env bash
# IN-1 inclusion stall cases
set -uo pipefail

# Take the RTL folder from the first argument, else $RTL, else rtl/, then the case name (in1 unless given), and pass
# plusargs on. Case NAME reads tests/cases/NAME_requests.txt.
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL:-$root/rtl}
if [ $# -gt 0 ] && [ "${1#+}" = "$1" ] && [ -d "$1" ]; then
  rtl=$1
  shift
fi
name=in1
if [ $# -gt 0 ] && [ "${1#+}" = "$1" ]; then
  name=$1
  shift
fi
if [ ! -f "$rtl/koala_mie.sv" ]; then
  echo "$name: no koala_mie.sv in $rtl"
  echo "0 passed, 1 failed"
  exit 1
fi
rtl=$(cd "$rtl" && pwd)
build=${BUILD:-$root/build/in1}
case_file=$root/tests/cases/${name}_requests.txt
if [ ! -f "$case_file" ]; then
  echo "$name: no case file $case_file"
  echo "0 passed, 1 failed"
  exit 1
fi
mkdir -p "$build/$name"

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
  echo "$name: sources unchanged, reusing the build"
else
  echo "$name: building $rtl with Verilator"
  start=$(date +%s)
  rm -f "$build/digest"
  if ! verilator --binary --timing -j 2 -CFLAGS -O1 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
       --top-module koala_in1_case --Mdir "$obj" -o case "${sources[@]}" > "$build/build.log" 2>&1; then
    grep -i "error" "$build/build.log" | head -n 20
    echo "$name: build failed, see $build/build.log"
    echo "0 passed, 1 failed"
    exit 1
  fi
  echo "$digest" > "$build/digest"
  echo "$name: built in $(( $(date +%s) - start )) s"
fi

# predict every request with the reference model
expect_digest=$(cat "$case_file" "$root/model/koala_model.py" "$root/tests/in1/expect.py" | sha1sum | cut -c1-16)
expect=$build/$name/expect.txt
if [ ! -s "$expect" ] || [ "$(cat "$build/$name/expect_digest" 2>/dev/null)" != "$expect_digest" ]; then
  rm -f "$expect" "$build/$name/expect_digest"
  if ! python3 "$root/tests/in1/expect.py" "$case_file" "$expect.part"; then
    echo "$name: the reference model gives no expectations"
    echo "0 passed, 1 failed"
    exit 1
  fi
  mv "$expect.part" "$expect"
  echo "$expect_digest" > "$build/$name/expect_digest"
fi

# run the case, judged by its last line
echo "$name: running on $rtl"
start=$(date +%s)
"$obj/case" "+expect=$expect" "$@" | tee "$build/$name/run.log"
echo "$name: ran in $(( $(date +%s) - start )) s, log $build/$name/run.log"
if grep -v '^- ' "$build/$name/run.log" | tail -n 1 | grep -q "^[1-9][0-9]* passed, 0 failed$"; then
  echo "$name pass"
else
  echo "$name FAIL"
  exit 1
fi
