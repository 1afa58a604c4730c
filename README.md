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

Both levels give **SIGNOFF PASS**, and the project's own checks pass, in
one clean `make -j2 signoff` from an empty build folder: the bank in a
whole `signoff run` with 26 checks passed, the top with 29 (in a clone
outside the work tree the lock has nothing to compare, so it reads not
applicable). That run started from commit fb87bdb. Before the top's
sign-off step its checkout moved to commit ec8262e, which changed only the
pending list (its last row dropped), this README and the run records, so
every stage and view comes from fb87bdb. The bank's sign-off ran at
fb87bdb, whose pending list held only a row of the top, and the top's
read the empty list of ec8262e. The run records *Bank input slew and the ECO
round's fixes* and *Runs* give the way there.

**RTL freeze** is declared at commit ec8262e. The RTL last changed at
commit 9688409. From here an RTL change needs a reason from a report, the
review table or a failing test, written in its commit.

`BANKS` is 6, set from the first synthesis: a bank came out at 44,889 cells
(47,703 now, with the twelve-entry FIFO that six banks need for the ingress
rate) against the plan's 25,000, so six banks (about 310,000 cells and 54
SRAMs in all) lie nearest the planned 218,000. The run record *First
synthesis and the bank count* gives the figures.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Ingress throughput, sustained workload | at least 1.99 updates/cycle | 2.0000 | `signoff run signoff/ere.toml --record` in the clean `make -j2 signoff`, fb87bdb (the top's sign-off steps at ec8262e) |
| One bank | at least 0.495 updates/cycle | 0.5000 | same |
| One hot row | at least 0.33 updates/cycle | 0.3333 | same |
| Bench runs (12) at both levels | pass | pass | same, and `signoff run signoff/ere_bank.toml` in the same `make` |
| Coverage, lines and branches | at least 90% each | top 100% and 99.79%, bank 100% and 100% | both sign-off runs of the same `make` |
| Mutants caught, all modules | at least 85% | top 29 of 30, bank 26 of 30 (survivors read in the run record *Mutants and the bench*) | same |
| Mutants caught, control logic | at least 70% | top 19 of 20, bank 19 of 20 | same |
| Protocol models | no error | 6 runs, none | `make model`, 7b36700 |
| Ingress to SRAM write-back | at most 12 cycles | 10 | `make check-latency` in the clean `make -j2 signoff`, fb87bdb (the top's sign-off steps at ec8262e) |
| Accumulate loop | at most 3 cycles | 3 (3 registers) | same |
| Approved cell list, synthesized netlists | no other cell | clean | `make check-cells` in a clean `make ci`, fb87bdb |
| SLVT share, synthesized netlists | at most 35% | 0% | same |
| Bank sign-off, whole run | SIGNOFF PASS | SIGNOFF PASS, 26 checks passed | `signoff run signoff/ere_bank.toml --record` in the clean `make -j2 signoff`, fb87bdb (the top's sign-off steps at ec8262e) |
| Bank setup and hold at SS, TT and FF with extracted parasitics, both modes | not negative | +8.8 ps, +6.4 ps | same |
| Bank port registers' clock skew at SS | at most 62.5 ps from the mean | 31.7 ps | same |
| Bank static IR drop, its 1% share of 3% | at most 1% | VDD 0.40%, VSS 0.41% | same |
| Bank DRC and LVS | no class of error beyond a stock block's | pass and pass (wiring traced to the pins, since the kit has no LVS deck) | same |
| Bank power, workload at TT | none | 39.6 mW, about 31.6 mW of it the SRAMs at 1.2 mW each (an estimate) | same |
| Bank detailed route | routed, no violation | 0 violations after the ECO round's reroute | `make final-bank` in the same `make` |
| Bank utilization at the final database | 54% | 54.5% | `check_floorplan.tcl` on the final database in the same `make` |
| Bank scan chains on the final netlist | every chain shifts | 4 of 4 | `make check-scan` in the same `make` |
| Bank approved list and SLVT share, final | no other cell, at most 35% | clean, 0.37% | `check_cells.py` on the final database in the same `make` |
| Top placed setup slack at SS (ideal clocks) | about -62 ps or better | +114.4 ps | `make place-top` in the same `make` |
| Top setup and hold after global route, SS and FF | not negative | +5.8 ps, +5.8 ps, no overflow | same |
| Top detailed route | routed, no violation | 0 violations, and 0 after the ECO round's reroute | same |
| Top sign-off, whole run | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed | `signoff run signoff/ere.toml --record` in the clean `make -j2 signoff`, fb87bdb (the top's sign-off steps at ec8262e) |
| Top setup and hold at SS, TT and FF with extracted parasitics, both modes | not negative | +22.6 ps (func SS), +2.5 ps (FF) | same |
| Top port registers' clock skew at SS | at most 62.5 ps from the mean | 43.6 ps | same |
| Top static IR drop, its 2% share of 3% | at most 2% | VDD 1.32%, VSS 1.70%, banks at their own run's power | same |
| Top DRC and LVS | no class of error beyond a stock block's | pass and pass (traced, since the kit has no LVS deck) | same |
| Top power, workload at TT | none | 250.3 mW, each bank at its own run's 39.6 mW | same |
| Flat timing, both levels' final netlists and SPEF, SS and FF, both modes | not negative | setup +14 ps (func SS), hold +2 ps (func FF) | `make check-flat` in the same `make` |
| Top approved list and SLVT share, final | no other cell, at most 35% | clean, 0.20% (bank 0.37%) | `check_cells.py` on both final databases in the same `make` |
| Floorplan and scan targets, final | every item | bank 28 and top 25 items, none failed | `check_floorplan.tcl` on both final databases in the same `make` |
| Top outline | about 1.6:1, channels at most 12 um | 475.2 x 287.3 um (1.65), 11.52 um | same |
| Constraints before routing | `signoff --early` passes | PARTIAL, all run checks pass | both levels in a clean `make ci`, fb87bdb |
| Scan chains on the final netlists | every chain shifts | bank 4 of 4, top 28 of 28 | `make check-scan` in the same `make` |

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
logic only one clean reset edge, which three cycles would cover; the ECO round reroutes every signal net, which costs a full detailed
route, because it extracts the routed database in the same session, and
extraction drops the router's patches from the wires that an incremental
reroute would keep (run record *ECO reroute*); the bank's simulation checks read a flag of the bank module by an upward
name reference, which every simulator used here accepts; the top's unit tests that ran against a behavioural stand-in of the
bank are not kept, because the project carries no stand-in; the top's
hold margin is thin (+2.5 ps at FF in sign-off, +2 ps in flat timing); and
the input budgets count from a register that sign-off picks again on the
rerouted design, which the ECO round covers only by repairing the top's
inputs 40 ps early for hold and 40 ps late for setup.

## Building and testing

The tools the project needs are on this machine: the `signoff` command (the
project's sign-off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`),
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with
numpy and pytest, and rumur (Debian package) for the protocol models.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model's pytest cases, the lane, bank and register unit benches,
the four-state reset check, `signoff run --only lock,design,bench,coverage,mutants`
at both levels, the approved-cell and SLVT checks on both synthesized
netlists, the bank through placement with `signoff run --early` on its placed
database, `--early` on the top's synthesized netlist, the floorplan and scan
target check, the latency and loop check, and the bad-input tests of the
project's own checks. A clean run took 35 minutes on this machine before
coverage joined it (commit bd3591a), and 29 minutes with it (commit
fb87bdb).

`make ci` runs these checks as steps, three at a time, and each step runs in a
make of its own with its log and status in `build/ci/`. The function runs of
both levels take one slot and set the length of a run. Synthesis, the bank's
placement and the checks that read them share the other two slots with the
short benches. A failing step prints the end of its log, and the run ends
with every step's status and time. A failed step, or one left unrun because a
step before it failed, fails CI. A clean run took 17.6 minutes this way
(commit a01169d with these steps, against 32.3 minutes run serially beside
the same jobs), with other jobs using about four of the 15 cores. A bench added to `TEST_STEPS` in `mk/test.mk` is
run as a step of its own.

Other targets:

| Target | What it does |
|---|---|
| `make test` | the quick tests of the sources |
| `make model` | both Murphi models (outside CI, about five minutes) |
| `make synth-bank synth-top` | ORFS synthesis of each level |
| `make place-bank place-top` | floorplan, scan, power grid and placement |
| `make final-bank final-top` | clock tree, routing, ECO, final database, DEF, netlist, SPEF and GDS |
| `make abstract-bank` | the bank's LEF and its timing views at SS, TT and FF, one corner a session |
| `make abstract-top` | the top's LEF and timing views for chip integration, written the same way, with the keep-out left open on M1 to M7 |
| `make count-cells` | each final database's instances by class, as placed |
| `make handoff` | every hand-off view of both levels in `build/handoff`, with a list of files, sizes, checksums and the commit (after both sign-off runs) |
| `make release` | `signoff run --release` at both levels on a finished `make signoff` |
| `make check-latency check-scan check-flat check-cells-final check-floorplan-final` | the project's own checks of what `signoff` does not measure |
| `make -j2 signoff` | both levels to GDS, `signoff run` at each level (each recording its figures in `runs/signoff.csv`) and every own check, each step with its log and status in `build/signoff-steps/`; with `-j2` the bank's sign-off runs while the top is laid out. It ran through from an empty build folder in 4 hours 51 minutes on this machine at eight threads (commit fb87bdb, the top's sign-off steps at ec8262e), and every step passed: the bank to its GDS and views 1 hour 48 minutes (detailed route 43 minutes, ECO round 47), the top's floorplan to global route 15 minutes, detailed route 62, ECO round 70, its sign-off run 36 with the own checks beside it, and the bank's sign-off run 16 beside the top's layout |

`build/` holds every product and is not committed.
