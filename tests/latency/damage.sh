#!/bin/bash
# Copy of the RTL with the accumulate loop made one cycle longer.
# Usage: tests/latency/damage.sh lane|issue RTL_DIR OUT_DIR
#   lane   the operand mux takes the A3 result from its write-stage copy
#   issue  a same-bucket update also waits while the one ahead is in stage C
set -u
kind=${1:?lane or issue}
rtl=${2:?RTL folder}
out=${3:?output folder}

case "$kind" in
  lane)
    file=ere_bank_lane.sv
    edit='s/^\( *SEL_RESULT: operand = \)a3_sum;/\1w_sum;/'
    ;;
  issue)
    file=ere_bank_issue.sv
    edit='s/^\(  assign hazard = .*\);$/\1 | (c_op \& (c_bucket == candidate));/'
    ;;
  *)
    echo "FAIL unknown damage $kind"
    exit 1
    ;;
esac

rm -rf "$out"
mkdir -p "$out"
cp "$rtl"/*.sv "$out"/ || exit 1
sed -e "$edit" "$rtl/$file" > "$out/$file"

# The edit must have changed the copy, or the RTL moved under the pattern.
if cmp -s "$rtl/$file" "$out/$file"; then
  echo "FAIL damage $kind: the edit changed nothing in $file"
  exit 1
fi
diff "$rtl/$file" "$out/$file"
echo "damaged $kind copy in $out"
