#!/bin/sh
# Top bench at another bank count. The sign-off runs take BANKS as the RTL
# sets it (6); this builds the same bench on a copy of rtl/ere.sv whose
# default is BANKS (default 8) and runs the listed tests.
# OUT (default build/banks) takes the build products.
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
banks=${BANKS:-8}
tests=${TESTS:-"resets workload six_banks"}
out=${OUT:-$root/build/banks}/banks$banks

mkdir -p "$out"
sed "s/^  parameter int BANKS = 6,$/  parameter int BANKS = $banks,/" "$root/rtl/ere.sv" > "$out/ere.sv"
grep -q "parameter int BANKS = $banks," "$out/ere.sv" || { echo "FAIL: BANKS not set in the copy of rtl/ere.sv"; exit 1; }

rtl=$(python3 -c "
import json
for f in json.load(open('$root/design.json'))['files']:
    print('$out/ere.sv' if f == 'rtl/ere.sv' else '$root/' + f)
")
bench=$(python3 -c "
import json
for f in json.load(open('$root/design.json'))['bench']['files']:
    print('$root/' + f)
")

echo "== build, BANKS = $banks"
verilator --binary --timing -Wno-fatal -j 4 --timescale 1ns/1ps --top-module ere_tb -Mdir "$out/obj" \
  $rtl "$root/sim/fakeram7_256x34.v" "$root/sim/ICGx1_ASAP7_75t_R.v" $bench > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; echo "FAIL: build"; exit 1; }

status=0
for test in $tests; do
  log="$out/$test.log"
  run=0
  (cd "$root" && "$out/obj/Vere_tb" +test=$test +period_ns=1.25) > "$log" 2>&1 || run=$?
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $run -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    echo "$test: PASS"
  else
    grep "BENCH FAIL" "$log" | head -5
    echo "$test: FAIL (log $log)"
    status=1
  fi
done
exit $status
