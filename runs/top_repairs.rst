Top port buffers, port registers and setup after hold
=====================================================

The third whole sign-off run of the top (flow of commit ``cb9b57b``) left
three misses that came from the flow rather than from the grid::

   FAIL  slack       fail setup/func/SS: -0.026590 ns, u_core_regs/addr_q[8] to u_ingress1/ready_q
   FAIL  electrical  fail slew/SS: input161/A 411 ps (at most 320), place6455/Y 338 ps
   FAIL  clocks      fail port_skew/func/SS/core_clk: 0.0629 ns (at most 0.0625), u_egress/valid_q at 0.862, mean 0.799; 1 of 619 port registers over

Diagnosis
---------

*Setup.* The ECO round repaired setup and then hold, and checked setup no
more. Its hold repair put four buffers (250 ps) on the output of
``addr_q[8]``, and the path from that register to ``ready_q`` lost its
margin behind them.

*Slew.* ``input161`` is the buffer of port ``apb_psel``. The placer had put
it beside the port's loads in the spine, 170 um from its pin on the south
edge, so the port's driver (BUFx4 in the constraints) took the whole wire.
In the new run's placement 107 port buffers lay more than 50 um from their
pins: 27 APB ports (53 to 202 um), 35 bank chain ports (55 to 120 um), 37
egress ports (52 to 88 um) and 8 ingress ports (51 to 54 um).

*Port skew.* The ECO round moves a port register that lies more than 50 ps
from the port registers' mean up its clock branch. It traced every register
that a port reaches, 1,085 at the top, and took their mean as 865 ps, so
``valid_q`` at 862 ps looked central. Sign-off counted 619. A trace of the
placed top that printed each register's port showed the difference: 466
registers are reached only from ``core_rst_n`` and ``eg_rst_n``, through
the reset synchronizers' shift bypass, a path that the functional mode's
case analysis turns off. Without the reset ports the trace finds exactly
619. At the bank, with no such bypass, trace and sign-off both count 2,351.

Fixes
-----

===============  ==============================================================
Stage            Change
===============  ==============================================================
4_place          A port buffer more than 50 um from its pin goes back to the
                 pin after global placement, and repair_design buffers the
                 wire behind it. The bank's buffers all lie within 39 um, and
                 its placement came out byte-identical with the change.
8_eco            Setup is repaired again after the hold buffers, with buffer
                 removal off so that they stay, and hold once more.
8_eco            The port registers leave the reset ports out (commit
                 ``2cf385d``). The run below had an earlier form that took one
                 register a port, the end of its worst path: 613 registers at
                 the top with their mean within 0.3 ps of the corrected set's,
                 and 624 at the bank against sign-off's 2,351, with the same
                 two registers moved as before.
===============  ==============================================================

Runs
----

A clean ``make -j2 signoff`` was started at commit ``527dbf2`` and stopped
after the bank's detailed route, because the rebuild with these fixes
needed the cores. Its bank stages repeated those of the previous rebuild
exactly (clock tree +23.0 ps and +6.3 ps, global route +5.5 ps and
+7.7 ps), and its placement database was byte-identical to one made with
the port-buffer change.

The bank was then taken from that detailed route through the ECO round of
commit ``bfcf501``, its final database and views, and the top rebuilt from
its floorplan, all with ``make -j2 signoff`` in one checkout.

=====================  ==================  ==================
Figure                 Previous            This run
=====================  ==================  ==================
Bank sign-off          PASS, 28 checks     PASS, 28 checks
Bank setup, hold       +10.6 ps, +6.3 ps   +7.4 ps, +6.5 ps
Bank port skew (SS)    32.9 ps             31.9 ps
Top placed setup       +102.3 ps           +120.3 ps
Top clock tree         +20.2 ps, +3.1 ps   +29.7 ps, +3.9 ps
Top global route       +5.4 ps, +7.2 ps    +11.3 ps, +6.4 ps, no overflow
Top detailed route     0 violations        0 violations (81 minutes)
Top ECO, estimated     not reported        +30.2 ps, +8.0 ps after the repairs
=====================  ==================  ==================

The ECO round's own figures were as before: 613 port registers with their
mean clock arrival at 852.4 ps and none moved, the chain inputs and reset
ports timed for hold, 17 registers behind bank outputs raised to 14 ps of
hold in three rounds, and setup +30.2 ps with hold +8.0 ps on its
estimates after the second setup and hold repair. It then touched 7,148
nets and rerouted every signal net from the guides.

That reroute did not converge in the time that the session had. Its
violations after each pass of the detailed router::

   pass     0      5      10    15    17     20    24    25     27    32    33
   left     12538  1078   744   534   1624   371   233   1482   378   170   1689

The previous top's reroute reached 0 in about 80 minutes. This one had run
165 minutes at its 34th pass, when the session ended it, and each rise
(passes 17, 25 and 33) is the router starting again over larger areas. Where its violations lie was not read, since the router writes its
report only at the end. The first detailed route of the same placement
reached 0 violations in 81 minutes, so the new port buffer positions alone
do not block routing, and the reroute after the ECO's edits is the part to
examine first.

What was not run
----------------

The top's final database, its whole ``signoff run``, its flat timing and
its own checks were not reached, so none of the three fixes has been judged
by sign-off at the top, and the figures of the third run stay in
``signoff/pending``. The clean ``make -j2 signoff`` has still not run
through.
