APB input hold after the ECO reroute
====================================

The top's sign-off run of the build at ``4c9c53a`` missed hold by 2.6 ps at
FF on two APB data inputs, ``apb_pwdata[25]`` and ``apb_pwdata[3]`` to
``u_apb/hold_wdata``, and flat timing missed by 3 ps on the same paths (run
record *Build at 4c9c53a*). That record put the miss down to the spread
between the budget's reference register and the capturing register. This
record traces it to the ECO round's reroute instead, and gives the fix and
the layout that followed.

Diagnosis
---------

We timed the path in the flow's own set-up (both corners loaded, the
functional constraints, the flow's extraction) on the database before the
ECO round (``7_droute``) and on the final one. The reference register and
the capturing register are the same in both, and so are their clocks::

                                    7_droute       final
   reference, hold_wdata[19]/CLK    115.6 ps       115.9 ps
   apb_pwdata[25] (in), port wire    24.7 ps        14.7 ps
   input180/Y (BUFx4)                28.1 ps        22.0 ps
   hold_wdata[25]/CLK               140.1 ps       140.7 ps
   slack                            +12.5 ps        -4.3 ps

The round therefore saw this path at +12.5 ps, just over its 12 ps margin,
and left it alone. The 25 ps between the reference and the capturing
register was counted in that figure. What changed was the wire: the round
ends by routing every signal net again from the guides (run record *ECO
reroute*), and the port wire of ``apb_pwdata[25]`` and the net behind its
input buffer came out shorter, 16 ps faster at FF. A comparison of the two
databases showed that the reroute changed the wires of 21,723 of the
34,649 signal nets.

The core inputs are repaired 36 ps early with the same 12 ps margin, 48 ps
in all, and kept at least 49.4 ps through the reroute. The APB inputs had
only the margin. The chain inputs and reset ports, which the round times as
the tester drives them in shift, and every input of the bank, also rest on
the margin alone. In this build they came through at +14.8 ps
(``apb_rst_n``, shift FF) and +4.3 ps (the bank's ``upd0_valid``, FF).

A stage that keeps the wires
----------------------------

We first tried a tenth stage at the top that times every input on the
routed wires, buffers the short paths at their registers and routes only
the new nets. On the ECO database of that build it found the two paths
and placed four ``BUFx2``::

   input_hold: round 0, u_apb/hold_wdata[25]$_DFFE_PP_/D from apb_pwdata[25], hold -4.3 ps
   input_hold: round 1, u_apb/hold_wdata[25]$_DFFE_PP_/D from apb_pwdata[25], hold 5.0 ps
   input_hold: wires of 6 nets destroyed

The parasitics came from a session of their own, as run record *ECO
reroute* found necessary. Even so, the router's first pass over the kept
wires took 17 minutes and ended with 476 violations (385 of them M2
spacing), and its second pass still had 462 after 15 minutes. It was
stopped. An incremental route of the whole top is no quicker than the full
reroute here, so the fix has to come before the reroute. The stage's script
was not kept, since no layout came from it.

Fix
---

The top's ECO round now reads its constraints through ``flow/ere/eco.sdc``,
which reads the functional constraints and counts the APB inputs' hold from
36 ps before the mean ``apb_clk`` arrival, as the core inputs are counted
from ``core_clk``. Their setup budget leaves about 5 ns free, so the
buffers cost nothing there. Only the top's ECO stage changes, so the bank's
layout and views and the top's stages up to detailed route are those of the
build at ``4c9c53a``, whose inputs are unchanged (``make`` found every one of
their content stamps equal).

Build
-----

``make -j2 signoff`` ran at ``ff62317`` in a build folder that held the
stages of the build at ``4c9c53a``. Only the top's ECO round and the stages
after it ran again. The round found 1,118 hold endpoints (1,091 before) and
placed 1,242 hold buffers (1,048 before), the difference being the APB
inputs, and its reroute reached no violation in seven passes::

   [INFO RSZ-0046] Found 1118 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1242 hold buffers.
   eco: 0 routing violations left, 0 nets unrouted

The top's sign-off run of that build passed every hold item, and its
``slack`` check failed only because the pending row of the miss was still
there (``nothing fails under the pending row ere:slack:hold/*/*: remove the
row``). Flat timing passed. The rows were removed at ``f1e0970``, the run
was stopped, and ``make -j2 signoff`` ran again at that commit on the same
build folder, from 07:59 to 08:51. Every step passed::

   SIGNOFF PASS ere_bank: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS ere: 30 passed; not applicable: frozen, antenna, faults, record
   signoff: every step passed

============================================  ==================  ==================
Top figure                                    ``4c9c53a``         ``f1e0970``
============================================  ==================  ==================
ECO round, hold endpoints and buffers         1,091, 1,048        1,118, 1,242
ECO round before its reroute, setup and hold  +12.5, +12.0 ps     +12.5, +12.0 ps
ECO reroute, violations by pass               11136 1854 1296     11529 1762 1321
                                              58 6 5 5 0          36 1 1 0
Sign-off setup, func SS                       +36.8 ps            +36.9 ps
Sign-off hold, FF, TT and SS                  -2.6, -0.06,        +6.4, +17.9,
                                              +6.8 ps             +26.1 ps
Worst APB input hold at FF (sign-off)         -2.6 ps             +49.8 ps
Worst core input hold at FF (sign-off)        +49.2 ps            +49.9 ps
Worst reset and chain input, shift FF         +14.8 ps            +38.7 ps
Flat timing hold, func FF                     -3 ps               +1 ps
Flat timing setup, func SS                    +37 ps              +33 ps
Port register skew at SS (limit 62.5 ps)      pass                54.2 ps
Clock slew at TT (limit 60 ps)                pass                55.4 ps
Drop, VDD and VSS (limit 2%)                  1.35%, 1.58%        1.35%, 1.58%
Mutants, all and control                      not finished        29 of 30, 19 of 20
DRC                                           not finished        pass
Standard cells as placed (hold buffers)       34,245 (11,612)     34,439 (11,806)
Verdict                                       not recorded        SIGNOFF PASS (30)
============================================  ==================  ==================

The worst hold at FF is now inside the top, from
``u_ingress0/input_grad_q[101]`` to ``u_ingress0/grad_q[2][101]`` (+6.4
ps), a path that the ECO round repaired to its 12 ps margin and the reroute
took back. Flat timing leaves +1 ps at func FF on the paths from the banks'
eviction and error outputs into the top (``gen_bank[2].u_bank/u_evict/evt_sum[8]``
to ``u_egress/sum_q[0][8]``), as in the build before. The bank's own
figures are those of its run at ``4c9c53a``, since its layout did not
change: worst input hold +4.3 ps at FF (``upd0_valid``).

At the bank, 16 of the 2,044 register inputs that its ports reach are
clocked more than 12 ps after the mean arrival that their budgets count
from (sign-off's clock arrivals at FF), among them the worst,
``u_fifo/used[1]`` behind ``upd0_valid``, 20.8 ps after the mean with +4.3
ps of hold. The bank's ECO round repairs them to 12 ps against that spread,
so they pass, but the bank has no allowance for its reroute. Giving it one
changes the bank's layout and views, and so relays the top from its
floorplan, which this build did not do.

The release bars then passed on the same build at both levels::

   SIGNOFF PASS ere_bank: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS ere: 31 passed; not applicable: frozen, antenna, faults

Not checked here: a clean build of ``f1e0970`` from an empty folder. The
clock tree stage's detailed placement is not repeatable at eight threads,
so such a build would differ from this one from the clock tree on. The
chain and reset inputs at the top and every input of the bank still rest on
the ECO round's margin alone; they passed here with the figures above.
