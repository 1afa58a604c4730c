#!/bin/bash
# Four-state Icarus simulation of ere: fails if a control output is unknown after reset.
# Usage: tests/xprop/run.sh [RTL_DIR] [OUT_DIR]
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${1:-$root/rtl}
out=${2:-$root/build/tb/xprop}
mkdir -p "$out"

# Icarus cannot read array parameters, so the package is compiled from a rewritten copy
python3 "$root/tests/xprop/icarus_pkg.py" "$rtl/ere_pkg.sv" > "$out/ere_pkg.sv" || exit 1
sources=("$out/ere_pkg.sv")
for file in "$rtl"/ere*.sv; do
  [ "$file" = "$rtl/ere_pkg.sv" ] || sources+=("$file")
done

iverilog -g2012 -o "$out/ere_xprop.vvp" -s ere_xprop_tb "${sources[@]}" "$root"/sim/*.v \
  "$root/tests/xprop/ere_xprop_tb.sv" > "$out/compile.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  cat "$out/compile.log"
  echo "XPROP FAIL: compile"
  exit 1
fi

timeout 900 vvp -n "$out/ere_xprop.vvp" > "$out/xprop.log" 2>&1
last=$(grep "^XPROP" "$out/xprop.log" | tail -n 1)
grep "^XPROP FAIL" "$out/xprop.log" | grep -v -x -F "$last" | head -n 20
echo "$last"
[ "$last" = "XPROP PASS" ]
