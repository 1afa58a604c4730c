#!/bin/sh
# Bank parse and generic synthesis with yosys read_slang.
# RTL (default rtl/) selects the sources, OUT (default build/bank/synth) the products.
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL:-$root/rtl}
out=${OUT:-$root/build/bank/synth}

sources="$rtl/ere_pkg.sv $rtl/ere_sram_256x34.sv $rtl/ere_clock_gate.sv
  $rtl/ere_bank_lane.sv $rtl/ere_bank_fifo.sv $rtl/ere_bank_issue.sv
  $rtl/ere_bank_evict.sv $rtl/ere_bank_protect.sv $rtl/ere_bank.sv"

for file in $sources; do
  test -f "$file" || { echo "FAIL: missing $file"; exit 1; }
done

mkdir -p "$out"

# The SRAM and clock-gate models are read as black boxes
cat > "$out/bank.ys" <<SCRIPT
read_verilog -lib $root/sim/fakeram7_256x34.v $root/sim/ICGx1_ASAP7_75t_R.v
read_slang $(echo $sources) --top ere_bank
hierarchy -check -top ere_bank
synth -top ere_bank
check -assert
stat
SCRIPT

if ! yosys -q -l "$out/yosys.log" -s "$out/bank.ys" > "$out/yosys.out" 2>&1; then
  grep -iE 'error' "$out/yosys.log" "$out/yosys.out" | head -10
  echo "FAIL: yosys"
  exit 1
fi

cells=$(awk '/=== ere_bank ===/ { section = 1 } section && /cells$/ { print $1; exit }' "$out/yosys.log")
test -n "$cells" || { echo "FAIL: no cell count in $out/yosys.log"; exit 1; }
echo "ere_bank: $cells generic cells"
echo "PASS"
