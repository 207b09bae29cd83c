#!/usr/bin/env bash
# Build and run the bank partition unit testbench
set -euo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
work="$root/build/bank/sim"
mkdir -p "$work"

rtl="$root/rtl"
sources=(
  "$rtl/koala_pkg.sv"
  "$rtl/koala_clock_gate.sv"
  "$rtl/koala_sram_tag.sv"
  "$rtl/koala_sram_data.sv"
  "$rtl/macros/fakeram7_64x28.sv"
  "$rtl/macros/fakeram_256x128.sv"
  "$root/tb/models/ICGx1_ASAP7_75t_R.sv"
  "$rtl/koala_format_count.sv"
  "$rtl/koala_minor_update.sv"
  "$rtl/koala_repack.sv"
  "$rtl/koala_bank_lookup.sv"
  "$rtl/koala_bank_holds.sv"
  "$rtl/koala_bank_store.sv"
  "$rtl/koala_bank.sv"
  "$root/tests/bank/koala_bank_reference.sv"
  "$root/tests/bank/koala_bank_tb.sv"
)

echo "building the bank testbench"
verilator --binary --timing --assert --timescale 1ns/1ps -j 2 --build-jobs 2 -CFLAGS -O0 -Wno-fatal -Wno-lint -Wno-style \
  --top-module koala_bank_tb --Mdir "$work" -o koala_bank_tb "${sources[@]}" > "$work/build.log" 2>&1 || {
  tail -40 "$work/build.log"
  echo "0 passed, 1 failed"
  exit 1
}

echo "running"
"$work/koala_bank_tb" > "$work/run.log" 2>&1 || true
grep -v "^- " "$work/run.log" | grep -v " passed, .* failed$" || true
summary="$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$work/run.log" | tail -1)"
if [ -z "$summary" ]; then
  echo "0 passed, 1 failed"
  exit 1
fi
echo "$summary"
case "$summary" in
  *" 0 failed") exit 0 ;;
  *) exit 1 ;;
esac
