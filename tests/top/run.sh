#!/usr/bin/env bash
# Top smoke test of koala_mie
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/top/smoke
mkdir -p "$build"

# collect the RTL and the SRAM models
sources=("$root/rtl/koala_pkg.sv")
for file in "$root"/rtl/*.sv "$root"/rtl/macros/*.sv; do
  name=$(basename "$file")
  [ "$name" = koala_pkg.sv ] && continue
  sources+=("$file")
done
for unit in koala_bank koala_router koala_response_merge koala_axi_regs koala_mac; do
  if [ ! -f "$root/rtl/$unit.sv" ]; then
    echo "smoke: $unit is missing"
    echo "0 passed, 1 failed"
    exit 1
  fi
done
sources+=("$root/tb/models/ICGx1_ASAP7_75t_R.sv" "$root/tests/top/koala_mie_smoke.sv")

# rebuild only when a source changed
digest=$(cat "${sources[@]}" | sha1sum | cut -c1-16)
if [ -x "$build/obj/smoke" ] && [ "$(cat "$build/digest" 2>/dev/null)" = "$digest" ]; then
  echo "smoke: sources unchanged, reusing the build"
else
  echo "smoke: building with Verilator"
  rm -f "$build/digest"
  if ! verilator --binary --timing -j 2 -CFLAGS -O0 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
       --top-module koala_mie_smoke --Mdir "$build/obj" -o smoke "${sources[@]}" > "$build/build.log" 2>&1; then
    grep -i "error" "$build/build.log" | head -n 20
    echo "smoke: build failed"
    echo "0 passed, 1 failed"
    exit 1
  fi
  echo "$digest" > "$build/digest"
fi

echo "smoke: running"
"$build/obj/smoke" "$@" | grep -v "^- " | tee "$build/run.log"
grep -q "^[0-9]* passed, 0 failed$" "$build/run.log"
