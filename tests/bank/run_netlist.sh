#!/usr/bin/env bash
# Run the bank partition unit testbench on the RTL as Yosys reads it
set -euo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
work="$root/build/bank/netlist"
mkdir -p "$work"
cd "$root"

# read the bank with the commands of the mutant analysis
rtl=(
  rtl/koala_pkg.sv
  rtl/koala_clock_gate.sv
  rtl/koala_sram_tag.sv
  rtl/koala_sram_data.sv
  rtl/koala_format_count.sv
  rtl/koala_minor_update.sv
  rtl/koala_repack.sv
  rtl/koala_bank_lookup.sv
  rtl/koala_bank_holds.sv
  rtl/koala_bank_store.sv
  rtl/koala_bank.sv
)
cat > "$work/read.ys" <<EOF
read_verilog -sv -lib rtl/macros/fakeram7_64x28.sv rtl/macros/fakeram_256x128.sv tb/models/ICGx1_ASAP7_75t_R.sv
read_slang --top koala_bank -j 1 --single-unit --compat vcs --timescale 1ns/1ps --ignore-timing --ignore-assertions --unroll-limit 100000 -Itb -Irtl -I. ${rtl[*]}
setattr -unset keep_hierarchy -unset keep
setattr -mod -unset keep_hierarchy -unset keep
proc
flatten
chformal -remove
delete t:\$print t:\$scopeinfo
tribuf
opt_expr -mux_undef -mux_bool
opt_clean
opt_reduce -fine
wreduce
opt_expr -mux_undef -mux_bool
opt_clean
wreduce
opt_clean
pmuxtree
bwmuxmap
write_verilog -noattr $work/koala_bank_yosys.v
EOF

echo "reading the bank with Yosys"
yosys -q -l "$work/read.log" -s "$work/read.ys" > /dev/null 2>&1 || {
  tail -20 "$work/read.log"
  echo "0 passed, 1 failed"
  exit 1
}

# The reading has no parameters, so the testbench copy drops the override and keeps the
# default REPACK_WIDTH that the reading was built with.
sed '/^  koala_bank #($/,/^  ) dut ($/c\  koala_bank dut (' tests/bank/koala_bank_tb.sv > "$work/koala_bank_tb.sv"
if grep -q "REPACK_WIDTH (REPACK_WIDTH)" "$work/koala_bank_tb.sv"; then
  echo "the testbench instance was not rewritten"
  echo "0 passed, 1 failed"
  exit 1
fi

sources=(
  "$root/rtl/koala_pkg.sv"
  "$root/rtl/macros/fakeram7_64x28.sv"
  "$root/rtl/macros/fakeram_256x128.sv"
  "$root/tb/models/ICGx1_ASAP7_75t_R.sv"
  "$work/koala_bank_yosys.v"
  "$root/tests/bank/koala_bank_reference.sv"
  "$work/koala_bank_tb.sv"
)

echo "building the bank testbench on the netlist"
verilator --binary --timing --assert --timescale 1ns/1ps -j 2 --build-jobs 2 -CFLAGS -O0 -Wno-fatal -Wno-lint -Wno-style \
  --top-module koala_bank_tb --Mdir "$work/obj" -o koala_bank_tb "${sources[@]}" > "$work/build.log" 2>&1 || {
  tail -40 "$work/build.log"
  echo "0 passed, 1 failed"
  exit 1
}

echo "running"
"$work/obj/koala_bank_tb" > "$work/run.log" 2>&1 || true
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
