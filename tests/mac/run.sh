#!/bin/sh
# Build and run the MAC partition testbench
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
work="$root/build/mac/tb"
mkdir -p "$work"

echo "compiling koala_mac_tb"
iverilog -g2012 -o "$work/koala_mac_tb.vvp" -s koala_mac_tb \
  "$root/rtl/koala_clock_gate.sv" \
  "$root/rtl/koala_mac_input.sv" \
  "$root/rtl/koala_gf64_hash.sv" \
  "$root/rtl/koala_prince.sv" \
  "$root/rtl/koala_mac.sv" \
  "$root/tb/models/ICGx1_ASAP7_75t_R.sv" \
  "$root/tests/mac/koala_mac_tb.sv"

echo "running koala_mac_tb"
vvp -n "$work/koala_mac_tb.vvp" | tee "$work/koala_mac_tb.log"
tail -n 1 "$work/koala_mac_tb.log" | grep -q " passed, 0 failed$"
