#!/bin/sh
# Core-side register testbench: lint, build and run over a few seeds.
# RTL (default rtl/) selects the sources under test; OUT (default
# build/regs/sim) takes the build products.
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL:-$root/rtl}
out=${OUT:-$root/build/regs/sim}
seeds=${SEEDS:-"1 2 3"}

sources="$rtl/ere_sync.sv $rtl/ere_core_regs.sv"

for file in $sources; do
  test -f "$file" || { echo "FAIL: missing $file"; exit 1; }
done

mkdir -p "$out"

status=0

echo "== lint"
verilator --lint-only -Wall "$root/tests/regs/lint.vlt" $sources --top-module ere_core_regs || { echo "FAIL: lint"; status=1; }

echo "== build"
verilator --binary --timing --assert -j 2 --timescale 1ns/1ps \
  --top-module tb_ere_core_regs --Mdir "$out/obj" -o tb_ere_core_regs \
  "$root/tests/regs/lint.vlt" $sources "$root/tests/regs/tb_ere_core_regs.sv" \
  > "$out/build.log" 2>&1 || { cat "$out/build.log"; echo "FAIL: build"; exit 1; }

for seed in $seeds; do
  log="$out/seed$seed.log"
  if "$out/obj/tb_ere_core_regs" +seed="$seed" > "$log" 2>&1 && test "$(grep -v '^- ' "$log" | tail -n 1)" = PASS; then
    echo "seed $seed: PASS"
  else
    grep -E 'FAIL|Assertion|%Error' "$log" | head -20
    echo "seed $seed: FAIL (see $log)"
    status=1
  fi
done
exit $status
