#!/bin/bash
# Write-back latency and accumulate loop of ere, held against 12 and 3 cycles.
# Usage: tests/latency/run.sh [RTL_DIR] [OUT_DIR]
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${1:-$root/rtl}
out=${2:-$root/build/latency/check}
write_back_limit=12
loop_limit=3

fail() {
  echo "FAIL $*"
  exit 1
}

for tool in iverilog vvp yosys python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool is missing"
done
for file in ere_pkg.sv ere.sv ere_bank.sv ere_bank_lane.sv; do
  test -f "$rtl/$file" || fail "$rtl/$file is missing"
done
mkdir -p "$out"

# Simulation build. Icarus cannot read array parameters, so the package is
# compiled from a rewritten copy.
python3 "$root/tests/xprop/icarus_pkg.py" "$rtl/ere_pkg.sv" > "$out/ere_pkg.sv" || fail "package rewrite"
sources=("$out/ere_pkg.sv")
for file in "$rtl"/ere*.sv; do
  [ "$file" = "$rtl/ere_pkg.sv" ] || sources+=("$file")
done

iverilog -g2012 -o "$out/latency_tb.vvp" -s latency_tb "${sources[@]}" "$root"/sim/*.v \
  "$root/tests/latency/latency_tb.sv" > "$out/compile.log" 2>&1
if [ $? -ne 0 ]; then
  grep -i error "$out/compile.log" | head -n 20
  fail "build, see $out/compile.log"
fi

# Simulation
status=0
timeout 300 vvp -n "$out/latency_tb.vvp" > "$out/sim.log" 2>&1 || status=$?
[ $status -eq 124 ] && fail "simulation ran past 300 s"
[ $status -ne 0 ] && fail "simulation exited with $status, see $out/sim.log"
grep -E '^(RESULT|LATENCY FAIL)' "$out/sim.log"

failures=0
if ! grep -q '^LATENCY DONE$' "$out/sim.log"; then
  echo "FAIL simulation ended without a clean result, see $out/sim.log"
  failures=$((failures + 1))
fi
write_back=$(sed -n 's/^RESULT write_back_latency_cycles \([0-9][0-9]*\) .*/\1/p' "$out/sim.log")
loop=$(sed -n 's/^RESULT accumulate_loop_cycles \([0-9][0-9]*\) .*/\1/p' "$out/sim.log")

# Registers on the lane's loop, from its own netlist before mapping
yosys -q -l "$out/lane.log" -p "
read_slang --threads 1 $rtl/ere_bank_lane.sv
hierarchy -top ere_bank_lane
proc
opt
write_json $out/lane.json
" > /dev/null 2>&1 || fail "yosys on the lane, see $out/lane.log"
python3 "$root/tests/latency/loop_registers.py" "$out/lane.json" --module ere_bank_lane --net operand \
  > "$out/loop.log" 2>&1
cat "$out/loop.log"
registers=$(sed -n 's/^LOOP registers \([0-9][0-9]*\) .*/\1/p' "$out/loop.log")

# Figures against their limits
for figure in "write_back_latency_cycles $write_back $write_back_limit" \
  "accumulate_loop_cycles $loop $loop_limit" "accumulate_loop_registers $registers $loop_limit"; do
  set -- $figure
  if [ $# -ne 3 ]; then
    echo "FAIL $1 was not measured"
    failures=$((failures + 1))
    continue
  fi
  echo "FIGURE $1 $2"
  if [ "$2" -gt "$3" ]; then
    echo "FAIL $1 $2 is above $3"
    failures=$((failures + 1))
  fi
done

if [ $failures -ne 0 ]; then
  echo "FAIL latency: $failures problem(s)"
  exit 1
fi
echo "PASS latency: write-back $write_back cycles (limit $write_back_limit), loop $loop cycles over $registers registers (limit $loop_limit)"
