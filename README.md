# rathenow-ere: embedding-gradient reduce engine

The engine takes two streams of row updates from the tensor clusters, adds
updates that hit the same row-chunk key into FP32 sums held in SRAM, and
sends a row to the die-to-die adapter when a colliding key evicts it or a
flush drains it. It is built on ASAP7 under a reduced, yield-approved cell
list at 800 MHz as two levels: the top `ere` (hash, distributor, egress
arbiter, flush, APB registers) and the bank partition `ere_bank` (input FIFO,
read-modify-write pipeline over nine 256x34 SRAMs, eight FP32 lanes,
parity-sharing protection), hardened once and placed six times.

![Routed top with six banks, its logic coloured by module (build at f1e0970)](runs/ere_final.png)

The design is described in
[Embedding-gradient reduce engine: specification](doc/spec.rst), its ports and
registers in [Interface of the reduce engine](doc/interface.rst), and the
review findings with their tests in [Design review](doc/design_review.rst).
The floorplans, constraints, protocol models and integration notes are beside
them in `doc/`, and the run records in [Runs](runs/runs.rst).

## Status

**Both levels are signed off.** One `make -j2 signoff` at commit f1e0970
gave **SIGNOFF PASS** at the bank (29 checks) and at the top (30 checks),
with the lock compared, and every own check passed (run record *APB input
hold after the ECO reroute*). Its build folder held the stages of the
build at 4c9c53a, whose inputs are unchanged, so `make` ran again only what
had changed: the top's ECO round, final database, views and GDS at ff62317,
which carries the flow change, and every sign-off step at f1e0970, which
only empties `signoff/pending`. The bank's layout and the top's layout up
to detailed route are therefore those of 4c9c53a. No build of f1e0970 from
an empty folder has been run. The release bars (`signoff run --release`)
passed on this build at both levels (bank 30 checks, top 31), and
`make handoff` gathered its views, so this build is **release 1.0**.

The change since 4c9c53a is in the top's ECO round, which now repairs the
APB inputs' hold to the same 48 ps as the core inputs (`flow/ere/eco.sdc`).
The round's full reroute had taken 16 ps from `apb_pwdata[25]`, which had
only the 12 ps margin, and sign-off had missed hold there by 2.6 ps.
`signoff/pending` is empty. Still open: the top's chain and reset inputs
and every input of the bank rest on the round's margin alone, and passed
with it (see the known weaknesses).

**RTL freeze** is declared at commit ec8262e. The RTL last changed at
commit 5dbcc87, where a second `INJECT` write for another bank withdraws the
first bank's injection and the held APB answer changes only out of core
reset (run record *Link reset, a second injection and the held APB
answer*). From here an RTL change needs a reason from a report, the review
table or a failing test, written in its commit.

`BANKS` is 6, set from the first synthesis: a bank came out at 44,889 cells
against the plan's 25,000, so six banks lie nearest the planned 218,000
(run record *First synthesis and the bank count*). With the twelve-entry
FIFO that six banks need for the ingress rate, the bank synthesizes to
46,751 cells, so six banks and the top (18,000) make about 298,500 cells and
54 SRAMs in all.

Every figure below comes from the build of f1e0970 unless its row names
another commit.

| Target | Limit | Measured | Source in that build |
|---|---|---|---|
| Ingress throughput, sustained workload | at least 1.99 updates/cycle | 2.0000 | `signoff run signoff/ere.toml --record` and `signoff run signoff/ere_bank.toml --record`, f1e0970 |
| One bank | at least 0.495 updates/cycle | 0.5000 | same |
| One hot row | at least 0.33 updates/cycle | 0.3333 | same |
| Bench runs (12) at both levels | pass | pass | same |
| Bench at eight banks (resets, workload, six_banks) | pass | pass, 0 rows lost in four link resets in traffic | `tests/banks/run.sh`, 8109379 |
| Coverage, lines and branches | at least 90% each | top 100% and 99.8%, bank 100% and 100% | both sign-off runs |
| Mutants caught, all modules | at least 85% | top 29 of 30, bank 26 of 30 (survivors read in the run record *Mutants and the bench*) | same |
| Mutants caught, control logic | at least 70% | top 19 of 20, bank 19 of 20 | same |
| Locked limits compared | `lock` passes | pass at both levels | same |
| Die area, goal of the locked limits | bank at most 17,400 um2, top at most 138,000 um2 | 17,013 um2 and 135,026 um2 | same |
| Approved list, committed copy against the built one | equal | equal at both levels (`rebuilt`) | same |
| Protocol models | no error | egress link 3 runs, none, and its credit mutant caught (2f14456); bank pipeline 4 runs, none (6503b08, sources unchanged since) | `make model` |
| Ingress to SRAM write-back | at most 12 cycles | 10 | `make check-latency`, f1e0970 |
| Accumulate loop | at most 3 cycles | 3 (3 registers) | same |
| Approved cell list, synthesized netlists | no other cell | clean | `check_cells.py` on both synthesized netlists, 4c9c53a (the netlists are unchanged) |
| SLVT share, synthesized netlists | at most 35% | 0% | same |
| Cells as placed, six banks | about 218,000 (an estimate) | 363,821 standard cells (top 34,439 and 6 x 54,897), of them 59,482 hold buffers, and 54 SRAMs; taps and fill apart | `make count-cells`, f1e0970 |
| Bank sign-off, whole run | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed, and the release bars passed (30) | `signoff run signoff/ere_bank.toml --record` and `--release`, f1e0970 |
| Bank setup and hold at SS, TT and FF with extracted parasitics, both modes | not negative | +3.8 ps (func SS), +4.3 ps (FF) | same |
| Bank port registers' clock skew at SS | at most 62.5 ps from the mean | 58.2 ps | same |
| Bank clock slew at TT | at most 60 ps | 50.1 ps | same |
| Bank static IR drop, its 1% share of 3% | at most 1% | VDD 0.40%, VSS 0.41% | same |
| Bank DRC and LVS | no class of error beyond a stock block's | pass and pass (wiring traced to the pins, since the kit has no LVS deck) | same |
| Bank power, workload at TT | none | 39.6 mW, 31.6 mW of it the nine SRAMs at 3.5 mW each (2.3 mW from the SRAM's typical Liberty and 1.2 mW that the limits add to each), an estimate | same |
| Bank detailed route | routed, no violation | 0 violations after the ECO round's reroute (8 passes) | `make final-bank`, 4c9c53a |
| Bank utilization at the final database | 54% | 54.5% | `check_floorplan.tcl` on the final database, f1e0970 |
| Bank scan chains on the final netlist | every chain shifts | 4 of 4 | `make check-scan`, f1e0970 |
| Bank approved list and SLVT share, final | no other cell, at most 35% | clean, 0.50% | `check_cells.py` on the final database, f1e0970 |
| Top placed setup slack at SS (ideal clocks) | about -62 ps or better | +99.4 ps | `make place-top`, 4c9c53a |
| Top setup and hold after global route, SS and FF | not negative | +5.2 ps, +7.8 ps, no overflow | same |
| Top detailed route | routed, no violation | 0 violations, and 0 after the ECO round's reroute (7 passes) | detailed route at 4c9c53a, ECO round at ff62317 |
| Top sign-off, whole run | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed, and the release bars passed (31) | `signoff run signoff/ere.toml --record` and `--release`, f1e0970 |
| Top setup and hold at SS, TT and FF with extracted parasitics, both modes | not negative | +36.9 ps (func SS), +6.4 ps (FF), +17.9 ps (TT); APB inputs +49.8 ps (FF) | same |
| Top port registers' clock skew at SS | at most 62.5 ps from the mean | 54.2 ps (`core_clk`), 7.6 ps (`apb_clk`) | same |
| Top clock slew at TT | at most 60 ps | 55.4 ps | same |
| Top static IR drop, its 2% share of 3% | at most 2% | VDD 1.35%, VSS 1.58%, banks at their own run's power | same |
| Top DRC and LVS | no class of error beyond a stock block's | pass and pass (traced, since the kit has no LVS deck) | same |
| Top power, workload at TT | none | 250.4 mW, each bank at its own run's 39.6 mW | same |
| Flat timing, both levels' final netlists and SPEF, SS and FF, both modes | not negative | setup +33 ps (func SS); hold +1 ps (func FF), +17 ps (func SS); shift +13 ps hold | `make check-flat`, f1e0970 |
| Top approved list and SLVT share, final | no other cell, at most 35% | clean, 0.27% | `check_cells.py` on the final database, f1e0970 |
| Floorplan and scan targets, final | every item | bank 28 and top 25 items, none failed | `check_floorplan.tcl` on both final databases, f1e0970 |
| Top outline | about 1.6:1, channels at most 12 um | 470.0 x 287.3 um (1.64), 11.52 um | same |
| Constraints before routing | `signoff --early` passes | PARTIAL, all run checks pass | both levels in a clean `make ci`, 6503b08 |
| Scan chains on the final netlists | every chain shifts | bank 4 of 4, top 28 of 28 | `make check-scan`, f1e0970 |
| Hand-off views | every view of both levels | 30 files in `build/handoff`, listed with checksums in its manifest | `make handoff`, f1e0970 |

The SRAM's Liberty is typical-only, so timing through it is an estimate.

Known weaknesses, as a list:

* The sign-off run at f1e0970 reused the bank's layout and the top's
  stages up to detailed route from the build at 4c9c53a, whose inputs were
  the same. A build of f1e0970 from an empty folder has not been run, and
  since the clock tree stage is not repeatable (below) it would give
  another layout from the clock tree on.
* The ECO round repairs hold before it routes every net again, and that
  route moved hold by up to 16 ps at FF in the build at 4c9c53a. The top's
  core and APB inputs are repaired to 48 ps for it, but the top's chain and
  reset inputs and every input of the bank rest on the round's 12 ps margin
  alone. They passed in this build (+38.7 ps at the top in shift, +4.3 ps
  at the bank's `upd0_valid`), and the bank's thin figure is the one at
  risk in a new layout. The same route leaves the top's worst internal hold
  at +6.4 ps (FF) of its 12 ps repair.
* The bank's port registers' clock skew came within 4.3 ps of its limit
  (58.2 ps of 62.5 at SS, `u_protect/ctl_err_sram[1]`), against 31.8 ps
  in the build at 0dff2a2, and the cause is not yet traced.
* The clock tree stage's detailed placement is not repeatable run to run at
  eight threads, so two clean builds of one commit can differ from the clock
  tree on (run record *Clean build at 520faa0 and the ECO round's port fix*).
* Flat timing leaves paths behind the banks' outputs at +1 to +3 ps of
  hold at func FF (builds at 4c9c53a and f1e0970), although the ECO round
  repairs them to 18 ps against the banks' timing views.
* Hold buffers are 16% of the placed cells (59,482), most of them on scan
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
  rerouted design, which the flow covers only by repairing the top's core
  inputs for hold 40 ps early (clock tree and global route stages, kept by
  the ECO round), its APB inputs for hold 36 ps early (ECO round) and its
  core inputs for setup 40 ps late (ECO round).
* The APB inputs' allowance is set in a constraints file of the top's ECO
  round (`flow/ere/eco.sdc`), while the core inputs' is set by a procedure
  in `flow/scripts/common.tcl`. Moving it into that procedure would change
  an input of every bank stage and rebuild the bank.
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
the top bench at eight banks,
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
| `make -j2 signoff` | both levels to GDS, `signoff run` at each level (each recording its figures in `runs/signoff.csv`) and every own check, each step with its log and status in `build/signoff-steps/`; with `-j2` the bank's sign-off runs while the top is laid out. It ran through from an empty build folder in 4 hours 51 minutes on this machine at eight threads (commit fb87bdb, the top's sign-off steps at ec8262e), and every step passed: the bank to its GDS and views 1 hour 48 minutes (detailed route 43 minutes, ECO round 47), the top's floorplan to global route 15 minutes, detailed route 62, ECO round 70, its sign-off run 36 with the own checks beside it, and the bank's sign-off run 16 beside the top's layout. In the build at 520faa0 the bank took 1 hour 57 minutes to its views (detailed route 49, ECO round 47), the top's floorplan to global route 13 and its detailed route 70, and at a0e8ece the top's ECO round took 78 and its sign-off run 39. The build of f1e0970 reused the stages of 4c9c53a. Its top ECO round ran at ff62317, whose flow inputs are the same, and took 96 minutes (its reroute 85), and the sign-off steps at f1e0970 took 52, the top's sign-off run the longest |

`build/` holds every product and is not committed.
