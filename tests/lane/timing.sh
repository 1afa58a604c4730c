#!/usr/bin/env bash
# Lane synthesis (yosys) and static timing (OpenSTA) at SS, behind stage C flops. LANE_RTL replaces the design, LANE_PERIOD_PS the period.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/lane/timing
rtl=${LANE_RTL:-$root/rtl/ere_bank_lane.sv}
period=${LANE_PERIOD_PS:-1250}
nldm=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/lib/NLDM
mkdir -p "$out/lib"

# SS Liberty files, RVT and LVT
libs=()
for vt in RVT LVT; do
  for group in SIMPLE AO OA INVBUF; do
    zcat "$nldm"/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz > "$out/lib/${group}_${vt}.lib"
    libs+=("$out/lib/${group}_${vt}.lib")
  done
  cp "$nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib" "$out/lib/SEQ_${vt}.lib"
done

# Approved cells: no fractional drive, no NAND or NOR of four or more
# inputs, no AOI or OAI with a three-input term
sed -n 's/^ *cell *( *\([A-Za-z0-9_]*\).*/\1/p' "$out"/lib/*.lib | sort -u > "$out/cells.txt"
grep -E 'xp|^(NAND|NOR)[4-9]|^(AOI|OAI)[0-9]*[3-9]' "$out/cells.txt" > "$out/dont_use.txt"
if [ ! -s "$out/dont_use.txt" ]; then
  echo "empty don't-use list" >&2
  exit 1
fi

liberty_args=()
for lib in "${libs[@]}"; do
  liberty_args+=(-liberty "$lib")
done
dont_use_args=$(sed 's/^/-dont_use /' "$out/dont_use.txt" | tr '\n' ' ')

# ABC buffers and sizes against the kit flow's driver and load
printf 'set_driving_cell BUFx2_ASAP7_75t_R\nset_load 3.898\n' > "$out/abc.constr"

# synth runs without its generic ABC pass, which turns the lane's carry trees
# into ripple chains before the Liberty mapping can see them.
yosys -q -l "$out/synth.log" -p "
read_slang --threads 1 $rtl $root/tests/lane/lane_timing_top.sv
synth -top lane_timing_top -flatten -noabc
rename -wire -suffix _reg t:\$_*DFF*
dfflibmap -liberty $out/lib/SEQ_RVT.lib -dont_use DFFHQx4* -dont_use DFFL* -dont_use DFFASRH* -dont_use SDF* -dont_use ICG* -dont_use DHL* -dont_use DLL*
abc -D $period -constr $out/abc.constr ${liberty_args[*]} $dont_use_args
opt_clean -purge
tee -o $out/cells.rpt stat -liberty $out/lib/SEQ_RVT.lib ${liberty_args[*]}
write_verilog -noattr $out/lane_timing_top.v
" > /dev/null

# Approved cells only
used=$(grep -oE '^ *[A-Za-z0-9]+_ASAP7_75t_[RL] ' "$out/lane_timing_top.v" | tr -d ' ' | sort -u)
if grep -qxF -f "$out/dont_use.txt" <<< "$used"; then
  echo "netlist uses cells outside the approved list:" >&2
  grep -xF -f "$out/dont_use.txt" <<< "$used" >&2
  exit 1
fi

# Cell count without the harness flops
total=$(awk '$NF == "cells" {print $1; exit}' "$out/cells.rpt")
harness=$(grep -cE '^ +DFF[A-Za-z0-9]+_ASAP7_75t_R \\?c_' "$out/lane_timing_top.v")
flops=$(grep -cE '^ +DFF[A-Za-z0-9]+_ASAP7_75t_R \\lane\.' "$out/lane_timing_top.v")
echo "lane cells $((total - harness)), of which $flops flops ($harness harness flops left out)"

LANE_OUT=$out LANE_PERIOD_PS=$period sta -no_splash -exit "$root/tests/lane/timing.tcl" > "$out/timing.log" 2>&1
grep -E '^(stage|hold|timing|no registers)' "$out/timing.log"
grep -q '^timing met' "$out/timing.log"
