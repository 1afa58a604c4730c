Top clock tree and routing
==========================

The top was taken through its clock tree and global route against the
routed bank's views, and its detailed route did not converge. A second,
shorter detailed route gave the router's report, which shows the cause.

Clock tree and global route
---------------------------

The banks stay on the top's tree, and the tree builder clocks each bank's
pin early by the insertion delay in the bank's timing view (418 to 468 ps at
SS, 256 to 262 ps at FF). After the tree the worst hold slack was -137.5 ps,
and hold repair placed 9,308 buffers for 4,947 endpoints, which took the top
from 19,784 to 30,862 cells::

   clock tree built:          worst slack max -63.8,  worst slack min -137.5
   clock tree, after repair:  worst slack max +28.3,  worst slack min +4.4
   global route, after repair: worst slack max +11.8, worst slack min +6.5

Global route had no overflow on any layer (M2 27.6%, M3 17.3%, M4 30.2%,
M5 24.2%, M6 13.0% and M7 1.7% of their resources).

Detailed route
--------------

The detailed route fell slowly, about 10% an iteration at 12 minutes each,
and was stopped after its eighth pass:

==========  ======  =====  =====  =====  =====  =====  =====  =====
Iteration   0       1      2      3      4      5      6      7
==========  ======  =====  =====  =====  =====  =====  =====  =====
Violations  21,783  7,440  7,035  3,119  2,281  1,980  1,814  1,653
==========  ======  =====  =====  =====  =====  =====  =====  =====

A separate route of the same database, stopped after three passes, wrote
the report of its 7,035 violations. 5,188 of them are M3 shorts against
the supply nets, and they lie in columns 7.9 to 8.8 um past each multiple
of 12.5 um, under the M9 straps::

   violation type: Short
       srcs: net:u_ingress0/_0178_ net:VDD
       bbox = (8.1360, 128.2330) - (8.1540, 128.2670) on Layer M3

The top's grid joins its M2 rails straight to the M9 straps
(``add_pdn_connect -layers {M2 M9}``), so under every 1.6 um strap each rail
row carries a via stack with a landing on every layer from M3 to M8. On M3,
which runs vertically, those landings stand 0.27 um apart down the whole
strap and close about a quarter of the spine's M3 tracks, and the cells
placed under a strap can reach no M3 track at all. The bank, whose rails
meet narrow M5 straps, routed clean with the same router settings.

To test that, the grid of the same global-routed database was rebuilt in a
scratch session with the stacks from M2 to M9 limited to two columns of
cuts (``add_pdn_connect -max_columns 2``), and routed for two passes:

==================  ===============  ===============  ==================
Grid                Iteration 0      Iteration 1      Against the supply
==================  ===============  ===============  ==================
full-width stacks   21,783           7,440            5,244 (after three)
two-column stacks   12,128           1,315            69
==================  ===============  ===============  ==================

The top's grid script now limits those stacks to two columns. The drop
analysis of the changed grid has not run yet, since the top has no final
database. In the first route, 1,791 violations were between signal nets alone,
mostly on M2 to M4, at the west end (700 of them at x below 100 um, where
ingress and distributor stand) and around x = 300 to 350 um (582). Those
are for the next run to show again once the grid no longer crowds M3.

Run with the two-column stacks
------------------------------

The top was then run again from its floorplan with the changed grid, at
commit ``f8cf6b0`` (whose reset synchronizer change added three cells).
The clock tree placed 8,079 hold buffers for 4,126 endpoints, and global
route had no overflow (M2 25.3%, M3 12.6%, M4 28.9% of their resources)::

   clock tree, after repair:   worst slack max +30.0, worst slack min +4.6
   global route, after repair: worst slack max +6.7,  worst slack min +6.1

The detailed route converged in seven passes and 70 minutes, with no net
left unrouted:

==========  =====  =====  ===  ===  ===  ===  ===
Iteration   0      1      2    3    4    5    6
==========  =====  =====  ===  ===  ===  ===  ===
Violations  9,487  1,270  981  13   4    4    0
==========  =====  =====  ===  ===  ===  ===  ===

The M3 shorts under the M9 straps are gone, and the signal-to-signal
violations at the west end that the first route showed were cleared by the
router's own passes.

The ECO round moved no port register and buffered ``scan_in[3]``, and its
full reroute ended with no violation. The final database holds 30,346
cells, 0.17% of them SLVT.

First whole sign-off run of the top
-----------------------------------

``signoff run signoff/ere.toml`` on that layout (commit ``f8cf6b0``) took
55 minutes, most of it in drc, and failed eight checks. Bench, equivalence,
coverage, mutants, placement, grid, routing, LVS, power (249.1 mW),
constraints and the bank's level check passed::

   FAIL  structure    fail unread_input: apb_paddr[0], apb_paddr[1]
   FAIL  crossings    fail unlisted/func: u_core_reset_sync.rst_sync_n (core_clk) to u_apb.u_core_reset_sync.first (apb_clk)
   FAIL  electrical   fail slew/func/SS: 15 pins over; worst place6531/Y 0.3689 ns (at most 0.32)
   FAIL  slack        fail hold/shift/SS: -0.049886 ns, eg_rst_n to u_link_reset_sync/first$_DFF_P_/D
   FAIL  gatesim      fail synth/test=workload: ... Assertion failed in ere_tb.dut.u_gen_bank[3].u_bank.write_slot
   FAIL  clocks       fail slew/func/TT: 152.34 ps (at most 60), u_core_regs/bank_active[4]$_SDFFE_PN1P_/CLK; 6 of 4825 pins over
   FAIL  ir           fail drop/VDD: 2.2674 % (at most 2); fail drop/VSS: 2.7706 % (at most 2)
   FAIL  drc          fail rule/M7.W.2: 436 of 'Max. horizontal width of M7 : 640nm'

Setup slack was +3.2 ps. The causes, and what followed:

- The two low APB address bits are the byte offset, which the registers
  ignore. They are now listed as unread inputs, with that reason.
- The reset synchronizer's new output (``rst_sync_n``) gave the crossing
  to the APB side a new net name. The crossing entry now names it.
- Fifteen nets that placement buffered by estimate have slews up to
  369 ps on their routed wires. The flow's repairs after routing only
  timed them. The ECO now runs ``repair_design`` on the extracted wires,
  without its long-wire rule.
- The reset ports are asynchronous in ``func``, so no stage repaired
  their hold, but in ``shift`` the tester drives them on the shift clock.
  The ECO now times their hold against their synchronizer's clock, as it
  does for the chain inputs.
- Six registers of one gated group (``u_core_regs.bank_active``) stood
  about 100 um from their leaf buffer. The ECO now gives registers more
  than 80 um from their leaf driver a buffer of their own at their centre.
- The gate-level runs use the banks' RTL, whose assertions are checked
  whenever the bank is out of reset. From a random or all-ones start the
  bank's reset register starts high, so the assertions judge the state
  before the first reset. Gating them on a reset having been seen changes
  the bank's synthesized netlist (the line numbers in its source
  attributes, and 47,561 cells against 48,055 in a scratch synthesis),
  which would rebuild the bank and then the top, so it waits for the next
  bank build. It is listed in ``signoff/pending``.
- The drop is highest where the grid is fed worst: VSS at the west end of
  the spine (19.4 mV at x = 6 um, 44 um from the first VSS bump column),
  and VDD inside the east banks (15.9 mV). The spine has no M8, so its
  rails reach the bumps only along the M9 straps, through stacks now two
  cuts wide. The grid needs M8 straps over the spine and a second look at
  the stacks. It is listed in ``signoff/pending``.
- The M7.W.2 markers are the M7 landings of the via stacks from the banks'
  M6 pins to the M9 straps, which span the 1.6 um strap. Limiting those
  stacks to two columns of cuts, as for the rails, should keep the
  landings under 640 nm, but it has not been tried. Both grid faults need
  the top to be run again from its grid stage, so they are listed in
  ``signoff/pending``.

Flat timing of the final netlists (``make check-flat``) passed setup in
every mode and corner and missed hold at ports: func SS -13 ps (22
endpoints), func FF -24 ps (304 endpoints, at ``in0_grad``, ``in0_key``,
``in1_key`` and ``eg_credit``), shift SS -33 ps and shift FF -16 ps (both
``eg_rst_n``). In the flat view the mean clock arrival also covers the
42,144 bank registers, and it lies earlier than the top's own mean, so the
inputs' hold window moves. The ECO now repairs the hold of the core inputs
of a level with hardened blocks 30 ps early.

ECO round and second sign-off run
---------------------------------

The ECO stage with those repairs (commit ``d64650f``) added 972 hold
buffers for 422 endpoints and the clock buffer for the six far registers,
and its reroute converged to 0 violations in about 80 minutes, slower than
before because of the buffers at the west end. Flat timing and the second
whole sign-off run on it gave:

==========================  ======================  ======================
Item                        First run               Second run
==========================  ======================  ======================
structure, crossings        fail (configuration)    pass
hold, ``shift`` at SS       -49.9 ps, ``eg_rst_n``  -12.9 ps, ``scan_in[2]``
clock slew at TT            152 ps (six pins)       pass, see below
slew at SS                  15 pins, 369 ps         18 pins, 347 ps
IR drop, VDD and VSS        2.27%, 2.77%            2.27%, 2.92%
flat hold, worst            -24 ps (func FF)        -2 ps (func FF)
parasitics, LVS, routing    pass                    fail, one open net
setup at SS                 +3.2 ps                 +8.6 ps
drc, M7.W.2 (sampled)       436 markers             449 markers
==========================  ======================  ======================

The second run gave SIGNOFF FAIL with 21 checks passed, and its figures
are recorded in ``runs/signoff.csv``.

The new clock net (``eco_far_clock_0_net``) was created before
``global_route -start_incremental``, so the router never saw it and left
it without wire. That is why the clock slew of its six registers now
passes, and the check is not meaningful until the net is routed. The stage
now creates the buffer after the incremental route has started and fails
on any net left without wire; the check, run on this ECO database, lists
exactly that net. The chain inputs' hold was timed only where the stage
added their buffer, and at the top placement had already buffered
``scan_in[0]`` to ``[2]``, so ``scan_in[2]`` kept its -12.9 ps; the stage
now times every chain input. Neither fix has run yet. ``repair_design``
found the slew misses but changed nothing, because it judged its moves
by wire load models (EST-0027), while the nets are BUFx3 placement
buffers driving 227 to 290 um. Scan shift passed on both final netlists
(bank 4 of 4, top 28 of 28), and the approved-list, SLVT (0.16%) and
floorplan checks passed.
