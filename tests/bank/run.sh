#!/bin/sh
# Bank testbench: lint, build and run over a few seeds.
# RTL (default rtl/) and LANE (default rtl/ere_bank_lane.sv) select the
# sources under test; OUT (default build/bank/sim) takes the build products.
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL:-$root/rtl}
lane=${LANE:-$rtl/ere_bank_lane.sv}
out=${OUT:-$root/build/bank/sim}
seeds=${SEEDS:-"1 2 3 4 5"}

sources="$rtl/ere_pkg.sv $rtl/ere_sram_256x34.sv $rtl/ere_clock_gate.sv
  $rtl/ere_bank_fifo.sv $rtl/ere_bank_issue.sv $rtl/ere_bank_evict.sv
  $rtl/ere_bank_protect.sv $rtl/ere_bank.sv $lane
  $root/sim/fakeram7_256x34.v $root/sim/ICGx1_ASAP7_75t_R.v"

for file in $sources; do
  test -f "$file" || { echo "FAIL: missing $file"; exit 1; }
done

mkdir -p "$out"

status=0

echo "== lint"
verilator --lint-only -Wall "$root/tests/bank/lint.vlt" $sources --top-module ere_bank || { echo "FAIL: lint"; status=1; }

# Loop unrolling is capped because the bench's long initial block otherwise
# takes many minutes to convert; the RTL's loops then run as loops.
echo "== build"
verilator --binary --timing --assert -j 3 --timescale 1ns/1ps --unroll-count 4 \
  --top-module tb_ere_bank --Mdir "$out/obj" -o tb_ere_bank \
  "$root/tests/bank/lint.vlt" $sources \
  "$root/tests/bank/tb_ere_bank.sv" "$root/tests/bank/fp32_add.cpp" \
  > "$out/build.log" 2>&1 || { cat "$out/build.log"; echo "FAIL: build"; exit 1; }

for seed in $seeds; do
  log="$out/seed$seed.log"
  if "$out/obj/tb_ere_bank" +seed="$seed" > "$log" 2>&1 && grep -q '^PASS$' "$log"; then
    echo "seed $seed: PASS"
  else
    grep -E 'ERROR|FAIL|Assertion|%Error' "$log" | head -20
    echo "seed $seed: FAIL (see $log)"
    status=1
  fi
done
exit $status
