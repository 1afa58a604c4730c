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

The design is **not signed off**, and RTL freeze has not been declared. The
RTL, the reference model, the testbench and both protocol models are
complete, and coverage runs in CI.

The bank `ere_bank` is routed, has its GDS and views, and gives
**SIGNOFF PASS** in a whole `signoff run` (every check passed or had nothing
to judge). Its own checks on the final database pass too (scan shift,
approved list and SLVT, floorplan). Its run is recorded in
`runs/signoff.csv`. Those figures come from the layout that the flow of
commit b5d43f0 builds; the bank's floorplan and grid scripts that ran
differed from that commit's only in comments.

The top has been placed, clock-tree built and globally routed against the
routed bank's views (no overflow), but its detailed route did not converge:
5,188 of its violations are M3 shorts against the via stacks that join the
spine's M2 rails straight to the M9 straps. With those stacks limited to
two columns of cuts, a scratch route fell from 7,440 to 1,315 violations
after two passes, and the grid script now does so, but the top has not been
rerun with it. The top therefore has no GDS and
no whole `signoff run`, and the flat timing of both levels has not run on
final netlists. The run records *Bank to GDS* and *Top clock tree and
routing* give the history, and `signoff/pending` lists both open points.

`BANKS` is 6, set from the first synthesis: a bank came out at 44,889 cells
(48,055 now, with the twelve-entry FIFO that six banks need for the ingress
rate) against the plan's 25,000, so six banks (about 310,000 cells and 54
SRAMs in all) lie nearest the planned 218,000. The run record *First
synthesis and the bank count* gives the figures.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Ingress throughput, sustained workload | at least 1.99 updates/cycle | 2.0000 | `signoff --only bench`, ere, 163101e |
| One bank | at least 0.495 updates/cycle | 0.5000 | same |
| One hot row | at least 0.33 updates/cycle | 0.3333 | same |
| Bench runs (12) at both levels | pass | pass | same, and ere_bank |
| Coverage, lines and branches | at least 90% each | top 100% and 99.78%, bank 100% and 100% | `signoff --only coverage`, 3152fc6 |
| Mutants caught, all modules | at least 26 of 30 | top 29, bank 27 | `signoff --only mutants`, 3152fc6 |
| Mutants caught, control logic | at least 14 of 20 | top 19, bank 19 | same |
| Protocol models | no error | 6 runs, none | `make model`, 7b36700 |
| Ingress to SRAM write-back | at most 12 cycles | 10 | `make check-latency`, 2d4e62d |
| Accumulate loop | at most 3 cycles | 3 (3 registers) | same |
| Scan chains shift | every chain | bank 4 of 4, top 28 of 28, on placed netlists | `make check-scan`, cdc2147 (placed databases, not final) |
| Approved cell list, synthesized netlists | no other cell | clean | `make check-cells` in a clean `make ci`, bd3591a |
| SLVT share, synthesized netlists | at most 35% | 0% | same |
| Bank sign-off, whole run | SIGNOFF PASS | SIGNOFF PASS, 27 checks passed | `signoff run signoff/ere_bank.toml`, b5d43f0 |
| Bank setup and hold at SS, TT and FF with extracted parasitics | not negative | +20.4 ps, +5.9 ps | same |
| Bank port registers' clock skew at SS | at most 62.5 ps from the mean | 33.1 ps | same |
| Bank static IR drop, its 1% share of 3% | at most 1% | 0.29% | same |
| Bank DRC and LVS | no class of error beyond a stock block's | pass (0 judged markers) and pass (wiring traced to the pins, since the kit has no LVS deck) | same |
| Bank power, workload at TT | none | 39.5 mW, about 31.6 mW of it the SRAMs at 1.2 mW each (an estimate) | same |
| Bank detailed route | routed, no violation | 0 violations, 0 antenna violations | `make final-bank`, b5d43f0 |
| Bank utilization at the final database | 54% | 54.7% | `check_floorplan.tcl` on the final database, b5d43f0 |
| Bank scan chains on the final netlist | every chain shifts | 4 of 4 | `make check-scan-bank`, b5d43f0 |
| Bank approved list and SLVT share, final | no other cell, at most 35% | clean, 0.38% | `check_cells.py` on the final database, b5d43f0 |
| Top placed setup slack at SS (ideal clocks) | about -62 ps or better | +102.3 ps | `make place-top`, db9c921 |
| Top setup and hold after global route, SS and FF | not negative | +11.8 ps, +6.5 ps, no overflow | `make final-top`, global route, db9c921 |
| Top detailed route | routed, no violation | stopped at 1,653 violations after eight passes | same; open in `signoff/pending` |
| Top outline | about 1.6:1, channels at most 12 um | 475.2 x 287.3 um (1.65), 11.52 um | `make place-top`, db9c921 |
| Constraints before routing | `signoff --early` passes | PARTIAL, all run checks pass | both levels, db9c921 |
| Top sign-off, flat timing, top scan shift on final netlists | the specification's | not run yet | |

The SRAM's Liberty is typical-only, so timing through it is an estimate.

Known weaknesses: an upset that lands in a block while its rebuild pass
reads it cannot be injected from the ports, so the RTL's handling of it (the
row is emptied and left out of the rebuilt check bits in one pass) has been
read but not simulated; the counters `ERR_CORRECTED` and `ERR_LOST` are not
tested at saturation (65,535 events); the bank's clock tree is 400 to 500 ps
deep behind about a hundred clock gates, so every path between branches
carries about 30 ps of OCV pessimism, and the clock gates of the input FIFO
are clocked about 230 ps ahead of the flops; with the bank widened for the
1.6:1 top, lanes 0, 3, 5 and 7 sit beside their SRAMs rather than above
them; a reset held low for exactly the two cycles that the interface asks,
whose first edge falls in the synchronizer's resolution time, gives the
logic only one clean reset edge, which three cycles would cover; the ECO round reroutes every signal net, since a partial reroute failed,
which costs a full detailed route; the top's unit tests that ran against a behavioural stand-in of the
bank are not kept, because the project carries no stand-in.

## Building and testing

The tools the project needs are on this machine: the `signoff` command (the
project's sign-off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`),
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with
numpy and pytest, and rumur (Debian package) for the protocol models.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model's pytest cases, the lane and bank unit benches, the
four-state reset check, `signoff run --only lock,design,bench,coverage,mutants`
at both levels, the approved-cell and SLVT checks on both synthesized
netlists, the bank through placement with `signoff run --early` on its placed
database, `--early` on the top's synthesized netlist, the floorplan and scan
target check, the latency and loop check, and the bad-input tests of the
project's own checks. A clean run took 35 minutes on this machine before
coverage joined it (commit bd3591a). Other targets:

| Target | What it does |
|---|---|
| `make test` | the quick tests of the sources |
| `make model` | both Murphi models (outside CI, about five minutes) |
| `make synth-bank synth-top` | ORFS synthesis of each level |
| `make place-bank place-top` | floorplan, scan, power grid and placement |
| `make final-bank final-top` | clock tree, routing, ECO, final database, DEF, netlist, SPEF and GDS |
| `make abstract-bank` | the bank's LEF and its timing views at SS, TT and FF, one corner a session |
| `make check-latency check-scan check-flat check-cells-final check-floorplan-final` | the project's own checks of what `signoff` does not measure |
| `make signoff` | both levels to GDS, `signoff run` at each level, then every own check; it has not yet run through on this machine, since the top does not route yet |

`build/` holds every product and is not committed.
