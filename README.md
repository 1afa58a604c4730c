# rathenow-ere: embedding-gradient reduce engine

The engine takes two streams of row updates from the tensor clusters, adds
updates that hit the same row-chunk key into FP32 sums held in SRAM, and
sends a row to the die-to-die adapter when a colliding key evicts it or a
flush drains it. It is built on ASAP7 under a reduced, yield-approved cell
list at 800 MHz as two levels: the top `ere` (hash, distributor, egress
arbiter, flush, APB registers) and the bank partition `ere_bank` (input FIFO,
read-modify-write pipeline over nine 256x34 SRAMs, eight FP32 lanes,
parity-sharing protection), hardened once and placed six times.

![Placed top with six banks, coloured by module](runs/ere_place.png)

The design is described in
[Embedding-gradient reduce engine: specification](doc/spec.rst), its ports and
registers in [Interface of the reduce engine](doc/interface.rst), and the
review findings with their tests in [Design review](doc/design_review.rst).
The floorplans, constraints, protocol models and integration notes are beside
them in `doc/`, and the run records in [Runs](runs/runs.rst).

## Status

The design is **not signed off**. The RTL, the reference model, the
testbench and both protocol models are complete. Both levels are synthesized
and placed at 1.25 ns on their designed floorplans. Clock tree, hold repair,
routing, GDS, the hand-off views and a whole `signoff run` are still to come,
so most sign-off checks have not run. RTL freeze has not been declared.

`BANKS` is 6, set from the first synthesis: a bank came out at 44,889 cells
(48,733 with the twelve-entry FIFO that six banks need for the ingress rate)
against the plan's 25,000, so six banks (about 310,000 cells and 54 SRAMs in
all) lie nearest the planned 218,000. The run record *First synthesis and the bank count* gives the figures.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Ingress throughput, sustained workload | at least 1.99 updates/cycle | 2.0000 | `signoff --only bench`, ere, 41c4d82 |
| One bank | at least 0.495 updates/cycle | 0.5000 | same |
| One hot row | at least 0.33 updates/cycle | 0.3333 | same |
| Bench runs (12) at both levels | pass | pass | same, and ere_bank |
| Mutants caught, all modules | at least 26 of 30 | top 29, bank 26 | `signoff --only mutants`, 41c4d82 |
| Mutants caught, control logic | at least 14 of 20 | top 19, bank 19 | same |
| Protocol models | no error | 6 runs, none | `make model`, 7b36700 |
| Ingress to SRAM write-back | at most 12 cycles | 10 by the pipeline plan; no script yet | |
| Accumulate loop | at most 3 cycles | 3 by the pipeline plan; no script yet | |
| Approved cell list, synthesized netlists | no other cell | clean | `make check-cells` in a clean `make ci`, bd3591a |
| SLVT share, synthesized netlists | at most 35% | 0% | same |
| Bank placed setup slack at SS (ideal clocks) | about -62 ps or better | +13.5 ps, 48.1% utilization | `make place-bank`, bd3591a |
| Top placed setup slack at SS (ideal clocks) | about -62 ps or better | +183.1 ps | `make place-top`, bd3591a |
| Top outline | about 1.6:1, channels at most 12 um | 475.2 x 291.6 um (1.63), 11.52 um | `make check-floorplan`, bd3591a |
| Constraints before routing | `signoff --early` passes | PARTIAL, all run checks pass | CI, bd3591a |
| Setup and hold with parasitics, IR drop, DRC, LVS, equivalence, coverage | the specification's | not run yet | |

The figures for placement are from placement parasitics with ideal clocks;
the SRAM's Liberty is typical-only, so timing through it is an estimate.

Known weaknesses: the protocol model's rule for an upset that lands in a
block while its rebuild pass reads it (a third error in one block) has not
been checked against the RTL, and no test makes that case; the lane computes
an A1 copy of the old sum that the bank does not use (256 flops a bank); the
scan chains have not been shifted in simulation; synthesis flattens the
eviction bus's OR chain into one OR gate a bit near the middle of the spine,
so 891 nets cross the keep-out's column against the 667 the spine was sized
for (one global-route overflow so far), and the chain should be kept per
column; with the bank widened for the 1.6:1 top, lanes 0, 3, 5 and 7 sit
beside their SRAMs rather than above them; the top's unit tests that
ran against a behavioural stand-in of the bank are not kept, because the
project carries no stand-in.

## Building and testing

The tools the project needs are on this machine: the `signoff` command (the
project's sign-off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`),
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with
numpy and pytest, and rumur (Debian package) for the protocol models.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model's pytest cases, the lane and bank unit benches, the
four-state reset check, `signoff run --only lock,design,bench,mutants` at both
levels, the approved-cell and SLVT checks on both synthesized netlists, the
bank through placement with `signoff run --early` on its placed database,
`--early` on the top's synthesized netlist, and the floorplan and scan target
check. A clean run took 35 minutes on this machine (commit bd3591a). Other targets:

| Target | What it does |
|---|---|
| `make test` | the quick tests of the sources |
| `make model` | both Murphi models (outside CI, about five minutes) |
| `make synth-bank synth-top` | ORFS synthesis of each level |
| `make place-bank place-top` | floorplan, scan, power grid and placement |
| `make abstract-bank` | the bank's LEF and timing views for the top |

`build/` holds every product and is not committed.
