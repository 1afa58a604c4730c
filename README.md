# rathenow-ere: embedding-gradient reduce engine

The engine takes two streams of row updates from the tensor clusters, adds
updates that hit the same row-chunk key into FP32 sums held in SRAM, and
sends a row to the die-to-die adapter when a colliding key evicts it or a
flush drains it. It is built on ASAP7 under a reduced, yield-approved cell
list at 800 MHz as two levels: the top `ere` (hash, distributor, egress
arbiter, flush, APB registers) and the bank partition `ere_bank` (input FIFO,
read-modify-write pipeline over nine 256x34 SRAMs, eight FP32 lanes,
parity-sharing protection), hardened once and placed six times.

![Placed bank partition](runs/ere_bank_place.png)

The specification is [doc/spec.rst](doc/spec.rst), the port and register
behaviour is [doc/interface.rst](doc/interface.rst), and the review findings
with their tests are in [doc/design_review.rst](doc/design_review.rst).

## Status

The design is **not signed off**. The RTL, the reference model, the
testbench and both protocol models are complete; both levels are synthesized
and placed. Clock tree, routing, GDS and a whole `signoff run` are still to
come. Open items stand in `signoff/pending`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Ingress throughput, sustained workload | at least 1.99 updates/cycle | 2.0000 | `signoff --only bench`, ere, 314d2ea |
| One bank | at least 0.495 updates/cycle | 0.5000 | same |
| One hot row | at least 0.33 updates/cycle | 0.3333 | same |
| Ingress to SRAM write-back | at most 12 cycles | 10 (by construction; no script yet) | design |
| Accumulate loop | at most 3 cycles | 3 (by construction; no script yet) | design |
| Bank synthesized cells (plan 25,000) | `size` at most 75,000 | 44,889 | synthesis, c49cfb5 |
| Top synthesized own cells (plan 18,000) | `size` at most 54,000 | 17,997 | synthesis, c49cfb5 |
| SLVT share, each level | at most 35% | 0% after synthesis | `make check-cells`, c49cfb5 |
| Approved cell list | no other cell | clean after synthesis | `make check-cells`, c49cfb5 |
| Bank placed setup slack at SS | about -62 ps or better | see runs/ | `make place-bank` |
| Top placed setup slack at SS | about -62 ps or better | open | `make place-top` |
| Mutants caught (top, all) | at least 26 of 30 | 21 of 30 | `signoff --only mutants`, 314d2ea |
| Setup and hold, IR drop, DRC, LVS | the specification's | not run yet | |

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
check. Other targets:

| Target | What it does |
|---|---|
| `make test` | the quick tests of the sources |
| `make model` | both Murphi models (outside CI, about five minutes) |
| `make synth-bank synth-top` | ORFS synthesis of each level |
| `make place-bank place-top` | floorplan, scan, power grid and placement |
| `make abstract-bank` | the bank's LEF and timing views for the top |

`build/` holds every product and is not committed.
