# rathenow-ere: embedding-gradient reduce engine

The engine takes two streams of row updates from the tensor clusters, adds
updates that hit the same row-chunk key into FP32 sums held in SRAM, and
sends a row to the die-to-die adapter when a colliding key evicts it or a
flush drains it. It is built on ASAP7 under a reduced, yield-approved cell
list at 800 MHz as two levels: the top `ere` (hash, distributor, egress
arbiter, flush, APB registers) and the bank partition `ere_bank` (input FIFO,
read-modify-write pipeline over nine 256x34 SRAMs, eight FP32 lanes,
parity-sharing protection), hardened once and placed six times.

![Routed top with six banks, its logic coloured by module (build at a0e8ece)](runs/ere_final.png)

The design is described in
[Embedding-gradient reduce engine: specification](doc/spec.rst), its ports and
registers in [Interface of the reduce engine](doc/interface.rst), and the
review findings with their tests in [Design review](doc/design_review.rst).
The floorplans, constraints, protocol models and integration notes are beside
them in `doc/`, and the run records in [Runs](runs/runs.rst).

## Status

**The top is not signed off, and release 1.0 is not declared.** The last
build is the one that the run record *Build at 0dff2a2: the top's ECO
reroute stalls at the west edge* describes, a `make -j2 signoff` started
from an empty folder beside the locked copies. At commit 0dff2a2 the bank
gave **SIGNOFF PASS** (29 checks, lock and goals among them) and passed its
release bars (30). The top's ECO round at 0dff2a2 repaired its timing, but
its reroute stalled at the west edge, where the ingress inputs' hold
buffers crowd the pins (3,610 violations after eight passes), so the top
had no sign-off run in that build.

The top's last sign-off run is that of the build at a0e8ece (run record
*Clean build at 520faa0 and the ECO round's port fix*): SIGNOFF FAIL with 29
checks passed, on clock slew of 90.4 ps at TT behind a far clock buffer, and
flat timing hold of -0.43 ps at func FF in the ingress stage. Commit 0dff2a2
changes the ECO round at the cause of both (run record *Far clock groups and
the top's hold margin*). On the top's route of a0e8ece that round routed
clean and gave clock slew of 51.8 ps at TT and hold of +8.6 ps at FF, every
check of the layout passed, and flat timing passed (hold +0.50 ps at func
FF). That trial mixes commits, so it signs nothing off. The misses stand in
`signoff/pending`. The previous clean build at one commit, fb87bdb, gave
SIGNOFF PASS at both levels with every own check passing (run record *Bank
input slew and the ECO round's fixes*), but without the lock compared.

The next run moves the inputs' early hold repair from the ECO round to the
clock tree stage, where cells can still move, and then builds the release
at one commit.

**RTL freeze** is declared at commit ec8262e. The RTL last changed at
commit 9688409. From here an RTL change needs a reason from a report, the
review table or a failing test, written in its commit.

`BANKS` is 6, set from the first synthesis: a bank came out at 44,889 cells
(47,703 now, with the twelve-entry FIFO that six banks need for the ingress
rate) against the plan's 25,000, so six banks (about 310,000 cells and 54
SRAMs in all) lie nearest the planned 218,000. The run record *First
synthesis and the bank count* gives the figures.

| Target | Limit | Measured | Source in that build |
|---|---|---|---|
| Ingress throughput, sustained workload | at least 1.99 updates/cycle | 2.0000 | `signoff run signoff/ere.toml --record`, a0e8ece |
| One bank | at least 0.495 updates/cycle | 0.5000 | same |
| One hot row | at least 0.33 updates/cycle | 0.3333 | same |
| Bench runs (12) at both levels | pass | pass | same, and `signoff run signoff/ere_bank.toml --record`, a0e8ece |
| Coverage, lines and branches | at least 90% each | top 100% and 99.79%, bank 100% and 100% | both sign-off runs |
| Mutants caught, all modules | at least 85% | top 29 of 30 (a0e8ece), bank 27 of 30 (0dff2a2) (survivors read in the run record *Mutants and the bench*) | both sign-off runs |
| Mutants caught, control logic | at least 70% | top 19 of 20, bank 19 of 20 | same |
| Locked limits compared | `lock` passes | pass at both levels | same |
| Die area, goal of the locked limits | bank at most 17,400 um2, top at most 138,000 um2 | 17,210 um2 and 136,515 um2 | same |
| Approved list, committed copy against the built one | equal | equal at both levels (`rebuilt`) | same |
| Protocol models | no error | 6 runs, none | `make model` at 6503b08 (model sources as in 520faa0) |
| Ingress to SRAM write-back | at most 12 cycles | 10 | `make check-latency`, a0e8ece |
| Accumulate loop | at most 3 cycles | 3 (3 registers) | same |
| Approved cell list, synthesized netlists | no other cell | clean | `make check-cells` in a clean `make ci`, 6503b08 |
| SLVT share, synthesized netlists | at most 35% | 0% | same |
| Cells as placed, six banks | about 218,000 (an estimate) | 369,635 standard cells (top 33,509 and 6 x 56,021), of them 61,131 hold buffers, and 54 SRAMs; taps and fill apart | `make count-cells`, run record *Cells as placed* |
| Bank sign-off, whole run | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed, and the release bars passed (30) | `signoff run signoff/ere_bank.toml --record` and `--release`, 0dff2a2 |
| Bank setup and hold at SS, TT and FF with extracted parasitics, both modes | not negative | +11.2 ps (func SS), +5.8 ps (FF) | same |
| Bank port registers' clock skew at SS | at most 62.5 ps from the mean | 31.8 ps | same |
| Bank static IR drop, its 1% share of 3% | at most 1% | VDD 0.40%, VSS 0.41% | same |
| Bank DRC and LVS | no class of error beyond a stock block's | pass and pass (wiring traced to the pins, since the kit has no LVS deck) | same |
| Bank power, workload at TT | none | 39.6 mW, 31.6 mW of it the nine SRAMs at 3.5 mW each (2.3 mW from the SRAM's typical Liberty and 1.2 mW that the limits add to each), an estimate | same |
| Bank detailed route | routed, no violation | 0 violations after the ECO round's reroute | `make final-bank`, 0dff2a2 |
| Bank utilization at the final database | 54% | 54.5% | `check_floorplan.tcl` on the final database, a0e8ece |
| Bank scan chains on the final netlist | every chain shifts | 4 of 4 | `make check-scan`, a0e8ece |
| Bank approved list and SLVT share, final | no other cell, at most 35% | clean, 0.37% | `check_cells.py` on the final database, a0e8ece |
| Top placed setup slack at SS (ideal clocks) | about -62 ps or better | +83.8 ps | `make place-top`, 0dff2a2 |
| Top setup and hold after global route, SS and FF | not negative | +5.7 ps, +8.0 ps, no overflow | same |
| Top detailed route | routed, no violation | 0 violations; **3,610 after eight passes of the ECO round's reroute, stopped** | same, and the ECO round at 0dff2a2 (a0e8ece: 0 after the reroute) |
| Top sign-off, whole run | SIGNOFF PASS | **SIGNOFF FAIL**, 29 checks passed, `clocks` failed (slew 90.4 ps at TT, limit 60 ps, at 2 of 4,825 clock pins; in `signoff/pending`) | `signoff run signoff/ere.toml --record`, a0e8ece |
| Top setup and hold at SS, TT and FF with extracted parasitics, both modes | not negative | +7.2 ps (func SS), +0.2 ps (FF) | same |
| Top port registers' clock skew at SS | at most 62.5 ps from the mean | 35.0 ps | same |
| Top static IR drop, its 2% share of 3% | at most 2% | VDD 1.32%, VSS 1.70%, banks at their own run's power | same |
| Top DRC and LVS | no class of error beyond a stock block's | pass and pass (traced, since the kit has no LVS deck) | same |
| Top power, workload at TT | none | 250.6 mW, each bank at its own run's 39.6 mW | same |
| Flat timing, both levels' final netlists and SPEF, SS and FF, both modes | not negative | setup +7 ps (func SS); **hold -0.43 ps at one endpoint (func FF)**, in `signoff/pending`; shift passes | `make check-flat`, a0e8ece |
| Top approved list and SLVT share, final | no other cell, at most 35% | clean, 0.24% (bank 0.37%) | `check_cells.py` on both final databases, a0e8ece |
| Floorplan and scan targets, final | every item | bank 28 and top 25 items, none failed | `check_floorplan.tcl` on both final databases, a0e8ece |
| Top outline | about 1.6:1, channels at most 12 um | 475.2 x 287.3 um (1.65), 11.52 um | same |
| Constraints before routing | `signoff --early` passes | PARTIAL, all run checks pass | both levels in a clean `make ci`, 6503b08 |
| Scan chains on the final netlists | every chain shifts | bank 4 of 4, top 28 of 28 | `make check-scan`, a0e8ece |
| Hand-off views | every view of both levels | 30 files with their manifest | `make handoff`, a0e8ece |

The SRAM's Liberty is typical-only, so timing through it is an estimate.

Known weaknesses, as a list:

* The top is not signed off: its last sign-off run (a0e8ece) failed on
  clock slew and flat hold, and the build at 0dff2a2 stopped in the top's
  ECO reroute. No clean build at one commit has signed off both levels with
  the lock compared.
* The ECO round repairs the inputs' hold 40 ps early with the other cells
  locked, and its buffers crowd the west edge below the ingress pins, where
  the reroute of 0dff2a2 stalled (run record *Build at 0dff2a2: the top's
  ECO reroute stalls at the west edge*).
* The clock tree stage's detailed placement is not repeatable run to run at
  eight threads, so two clean builds of one commit can differ from the clock
  tree on (run record *Clean build at 520faa0 and the ECO round's port fix*).
* The top's hold margin was thin: +0.2 ps at FF in sign-off and -0.43 ps in
  flat timing at a0e8ece, +2.5 ps in the build of fb87bdb. The ECO round
  now repairs the top's own paths to 12 ps, which gave +8.6 ps at FF on the
  route of a0e8ece.
* Hold buffers are 17% of the placed cells (61,131), most of them on scan
  links between flops under different clock gates; chains re-stitched by
  clock leaf cut the bank's by 70% at the clock tree stage but tripled the
  chain wire, and were not brought into the flow (run records *Hold buffers
  and the clock tree* and *Cells as placed*).
* The bank's clock tree is 400 to 500 ps deep behind about a hundred clock
  gates, so paths between branches carry OCV on a long uncommon clock path.
* The core reset must stay low for 18 `core_clk` cycles, because the APB
  side takes a core-side answer without a synchronizer of its own; this rests
  on reading the RTL, since simulation has no metastability (run record
  *Tests added on the frozen RTL*).
* The sign-off bench cannot watch a bank's clock gate, so the three gate
  mutants that it leaves are caught only by the bank unit bench.
* The drop analyses count each SRAM at 3.5 mW (its typical Liberty's 2.3 mW
  and the 1.2 mW that the limits add), more than the 1.2 mW that the
  specification assumes, so the drops are overstated.
* The ECO round reroutes every signal net, which costs a full detailed
  route, because extraction in the same session drops the router's patches
  (run record *ECO reroute*).
* The input budgets count from a register that sign-off picks again on the
  rerouted design, which the ECO round covers only by repairing the top's
  inputs 40 ps early for hold and 40 ps late for setup.
* With the bank widened for the 1.6:1 top, lanes 0, 3, 5 and 7 sit beside
  their SRAMs rather than above them.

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
| `make -j2 signoff` | both levels to GDS, `signoff run` at each level (each recording its figures in `runs/signoff.csv`) and every own check, each step with its log and status in `build/signoff-steps/`; with `-j2` the bank's sign-off runs while the top is laid out. It ran through from an empty build folder in 4 hours 51 minutes on this machine at eight threads (commit fb87bdb, the top's sign-off steps at ec8262e), and every step passed: the bank to its GDS and views 1 hour 48 minutes (detailed route 43 minutes, ECO round 47), the top's floorplan to global route 15 minutes, detailed route 62, ECO round 70, its sign-off run 36 with the own checks beside it, and the bank's sign-off run 16 beside the top's layout. In the build at 520faa0 the bank took 1 hour 57 minutes to its views (detailed route 49, ECO round 47), the top's floorplan to global route 13 and its detailed route 70, and at a0e8ece the top's ECO round took 78 and its sign-off run 39 |

`build/` holds every product and is not committed.
