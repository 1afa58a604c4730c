#!/usr/bin/env bash
# Lane unit test (Verilator). LANE_RTL and LANE_VECTORS replace the design or the vectors.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/lane
rtl=${LANE_RTL:-$root/rtl/ere_bank_lane.sv}
vectors=${LANE_VECTORS:-$out/lane_vectors.txt}
mkdir -p "$out"

# Vectors are made afresh by their generator, so only the generator is kept
python3 "$root/tests/lane/lane_vectors.py" "$out/lane_vectors.txt" 2> "$out/lane_vectors.log"

verilator --lint-only -Wall "$rtl" > "$out/lint.log"

verilator --binary --timing -j 2 --top-module lane_tb -Mdir "$out/obj" -o lane_tb \
  "$rtl" "$root/tests/lane/lane_tb.sv" > "$out/build.log"
"$out/obj/lane_tb" +vectors="$vectors" | tee "$out/run.log"
