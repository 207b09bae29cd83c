#!/bin/bash
# Unit tests of the router, response merge and register slave
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/periphery/sim
mkdir -p "$work"
cd "$root"

passed=0
failed=0

# lint each module on its own
for module in koala_router koala_response_merge koala_axi_regs; do
  echo "lint $module"
  if verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL --top-module $module \
       rtl/koala_pkg.sv rtl/$module.sv > "$work/$module.lint.log" 2>&1; then
    echo "PASS lint.$module"
    passed=$((passed + 1))
  else
    sed -n '1,20p' "$work/$module.lint.log"
    echo "FAIL lint.$module"
    failed=$((failed + 1))
  fi
done

# run each bench, counting its PASS and FAIL lines
for bench in router:koala_router response_merge:koala_response_merge axi_regs:koala_axi_regs; do
  name=${bench%%:*}
  module=${bench##*:}
  echo "build ${module}_tb"
  if ! iverilog -g2012 -o "$work/$name.vvp" rtl/koala_pkg.sv rtl/$module.sv \
         tests/periphery/${module}_tb.sv > "$work/$name.build.log" 2>&1; then
    grep -v "sorry: constant selects" "$work/$name.build.log" | sed -n '1,20p'
    echo "FAIL $name.build"
    failed=$((failed + 1))
    continue
  fi
  timeout 60 vvp -n "$work/$name.vvp" > "$work/$name.log" 2>&1
  grep -E "^(running|PASS|FAIL|  error)" "$work/$name.log"
  bench_passed=$(grep -c "^PASS" "$work/$name.log")
  bench_failed=$(grep -c "^FAIL" "$work/$name.log")

  # a bench that stops without its closing line counts as one more failure
  if ! grep -q "^[a-z_]*: [0-9]* passed, [0-9]* failed" "$work/$name.log"; then
    echo "FAIL $name.finish (no closing line, see $work/$name.log)"
    bench_failed=$((bench_failed + 1))
  fi
  passed=$((passed + bench_passed))
  failed=$((failed + bench_failed))
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
