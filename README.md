# rathenow-ere: embedding-gradient reduce engine

The engine takes two streams of row updates from the tensor clusters, adds
updates that hit the same row-chunk key into FP32 sums held in SRAM, and
sends a row to the die-to-die adapter when a colliding key evicts it or a
flush drains it. It is built on ASAP7 under a reduced, yield-approved cell
list at 800 MHz as two levels: the top `ere` (hash, distributor, egress
arbiter, flush, APB registers) and the bank partition `ere_bank` (input FIFO,
read-modify-write pipeline over nine 256x34 SRAMs, eight FP32 lanes,
parity-sharing protection), hardened once and placed six times.

![Routed top with six banks, its logic coloured by module](runs/ere_final.png)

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
**SIGNOFF PASS** in a whole `signoff run` (28 checks passed, its figures
equal to those in `runs/signoff.csv`). Its own checks on the final database
pass too (scan shift, approved list and SLVT, floorplan). The bank was
rebuilt from its floorplan at commit f8cf6b0 and came out with the same
figures as the first signed-off build.

The top `ere` is routed (0 violations after seven detailed-route passes,
once its rail stacks were limited to two columns of cuts), has its GDS, and
has had two whole `signoff run`s. The first (commit f8cf6b0) failed eight
checks. Its two configuration faults are fixed, and the ECO stage of commit
d64650f repaired the reset ports' shift hold and the input hold that flat
timing missed, and gave six registers far from their clock leaf a buffer
of their own. The second run, on
that ECO round, passes structure and crossings but fails
parasitics, LVS and routing on one net that the new ECO step left
unrouted (fixed in the flow since, not rerun), and still fails slack
(scan_in[2] -14.2 ps in `shift` at FF, fixed in the flow since, not rerun),
electrical (18 long nets on small placement buffers), gatesim (the bank
RTL's assertions judge the state before the first reset), IR drop (VDD
2.27%, VSS 2.92% against 2%) and drc (M7.W.2 at the
landings of the stacks from the banks' M6 pins). The grid faults need the
top rerun from its grid stage. Every open item is in `signoff/pending`
with its figure and cause, and the run record *Top clock tree and routing*
gives the details. These figures come from the layout that the flow of
commit d64650f built; the ECO fixes committed after it have not run
through sign-off. The clock check passed only because the new buffer's
net had no wire.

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
| Approved cell list, synthesized netlists | no other cell | clean | `make check-cells` in a clean `make ci`, bd3591a |
| SLVT share, synthesized netlists | at most 35% | 0% | same |
| Bank sign-off, whole run | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed, figures equal to the record | `signoff run signoff/ere_bank.toml`, b5d43f0, and again on the rebuild at f8cf6b0 |
| Bank setup and hold at SS, TT and FF with extracted parasitics | not negative | +20.4 ps, +5.9 ps | same |
| Bank port registers' clock skew at SS | at most 62.5 ps from the mean | 33.1 ps | same |
| Bank static IR drop, its 1% share of 3% | at most 1% | 0.29% | same |
| Bank DRC and LVS | no class of error beyond a stock block's | pass (0 judged markers) and pass (wiring traced to the pins, since the kit has no LVS deck) | same |
| Bank power, workload at TT | none | 39.5 mW, about 31.6 mW of it the SRAMs at 1.2 mW each (an estimate) | same |
| Bank detailed route | routed, no violation | 0 violations, 0 antenna violations | `make final-bank`, b5d43f0 and f8cf6b0 |
| Bank utilization at the final database | 54% | 54.7% | `check_floorplan.tcl` on the final database, b5d43f0 |
| Bank scan chains on the final netlist | every chain shifts | 4 of 4 | `make check-scan-bank`, b5d43f0 |
| Bank approved list and SLVT share, final | no other cell, at most 35% | clean, 0.38% | `check_cells.py` on the final database, b5d43f0 |
| Top placed setup slack at SS (ideal clocks) | about -62 ps or better | +102.3 ps | `make place-top`, db9c921 |
| Top setup and hold after global route, SS and FF | not negative | +6.7 ps, +6.1 ps, no overflow | `make final-top`, global route, f8cf6b0 |
| Top detailed route | routed, no violation | 0 violations after seven passes, and 0 after the ECO round's reroute | same |
| Top sign-off, whole run | SIGNOFF PASS | first run FAIL, 22 passed and 8 failed; second run FAIL (see Status) | `signoff run signoff/ere.toml`, f8cf6b0, then d64650f |
| Top setup and hold at SS, TT and FF with extracted parasitics | not negative | first run: setup +3.2 ps, hold -49.9 ps (`eg_rst_n` in `shift`); second run: setup +8.6 ps, hold -14.2 ps (`scan_in[2]` in `shift` at FF), `func` met in both | same |
| Top static IR drop, its 2% share of 3% | at most 2% | VDD 2.27%, VSS 2.92% (2.77% in the first run) | same; open in `signoff/pending` |
| Top DRC and LVS | no class of error beyond a stock block's | DRC fails M7.W.2 (436 and 449 markers in the sampled windows); LVS passed in the first run (traced) and failed in the second on one unrouted net | same; DRC open in `signoff/pending` |
| Top power, workload at TT | none | 249.1 mW, each bank at its own run's 39.5 mW | same |
| Flat timing, both levels' final netlists and SPEF, SS and FF, both modes | not negative | setup +7 ps (func SS); hold -2 ps (func FF, 4 endpoints), and one net without parasitics (-24 ps at input ports before the ECO round's margin) | `make check-flat`, d64650f; open in `signoff/pending` |
| Top approved list and SLVT share, final | no other cell, at most 35% | clean, 0.16% | `make check-cells-final`, d64650f |
| Top floorplan and scan targets, final | every item | 53 items over both levels, none failed | `make check-floorplan-final`, d64650f |
| Top outline | about 1.6:1, channels at most 12 um | 475.2 x 287.3 um (1.65), 11.52 um | `make place-top`, db9c921 |
| Constraints before routing | `signoff --early` passes | PARTIAL, all run checks pass | both levels, db9c921 |
| Scan chains on the final netlists | every chain shifts | bank 4 of 4, top 28 of 28 | `make check-scan`, d64650f |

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
| `make signoff` | both levels to GDS, `signoff run` at each level, then every own check; it has not yet run through from a clean checkout; the stages that it runs took about 2 h for the bank and 2 h 20 min for the top, run side by side at eight threads each, before the sign-off runs (17 and 55 minutes) |

`build/` holds every product and is not committed.
