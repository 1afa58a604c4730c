Top rebuild in a clean make signoff
===================================

Both levels were rebuilt from an empty build folder with ``make -j2
signoff`` in a fresh clone: the bank's stages through detailed route at
commit ``c24ddab``, everything after that at commit ``fd84b82``, whose
changes reach no earlier stage. The top carries every fix that its third
sign-off run called for: port buffers more than 50 um from their pins moved
back to them, setup repaired again after the ECO round's hold buffers, the
ECO round's port register set equal to sign-off's (619), and the locked
legalization of the ECO round (run record *ECO reroute*).

Stages
------

====================  ================================================  =======
Stage                 Figures                                           Minutes
====================  ================================================  =======
Bank to GDS           sign-off PASS, +8.8 ps, +6.4 ps                   120
Top floorplan, place  +76.6 ps (SS, ideal clocks)                       2
Top clock tree        +35.2 ps, hold +3.7 ps                            2
Top global route      +6.4 ps, hold +8.0 ps, no overflow                6
Top detailed route    0 violations after 8 passes                       90
Top ECO round         2,457 nets touched, 0 violations after 8 passes   115
Top sign-off run      see below                                         39
====================  ================================================  =======

The bank's time leaves out 14 minutes of the stopped incremental attempt.
The ECO round's full reroute converged this time: 10,776, 1,620, 1,262, 73,
24, 22, 22 and 0 violations. The report of its fifth pass showed where the
last ones lay: M3 shorts against the rail stacks under the M9 straps
(x = 52.0, 77.0 and 320.7 um) and end-of-line and spacing markers around
``u_core_regs`` at x = 317 to 333 um.

Sign-off
--------

The whole ``signoff run signoff/ere.toml --record`` took 39 minutes, most
of it in drc, and gave SIGNOFF OPEN: 25 checks passed, drc, routing, LVS,
gatesim, grid and power among them, with setup met in every mode and corner
(+2.3 ps at func SS, against -26.6 ps in the third run) and 250.1 mW. It
missed these, each now under its row in ``signoff/pending``::

   OPEN  electrical  fail slew/func/SS: 18 pins over; worst u_ingress1/_5087_/SE 0.4115 ns (at most 0.32)
   OPEN  slack       fail hold/func/FF: -0.009693 ns (at least 0), u_ingress1/input_grad_q[0]$_DFFE_PP_/QN to u_ingress0/input_key_q[19]$_DFFE_PP_/SI; 4 of 11853 endpoints miss
   OPEN  clocks      fail port_skew/func/SS/core_clk: 0.08108 ns (at most 0.0625), u_ingress0/input_grad_q[70]$_DFFE_PP_/CLK at 0.8841, mean 0.803; 101 of 619 port registers over
                     fail slew/func/TT: 106.17 ps (at most 60), u_ingress0/input_grad_q[11]$_DFFE_PP_/CLK; 55 of 4825 pins over
   OPEN  ir          fail drop/VSS: 2.2581 % (at most 2), 15.8 mV at u_ingress0/input_grad_q[69]$_DFFE_PP_ (7.803, 135)

Flat timing of both levels (``make check-flat``) met setup at SS (+2 ps)
and missed hold at func FF by 15 ps at 45 endpoints, all from ingress ports
to the input registers (``in0_grad[7]`` to ``u_ingress0/input_grad_q[7]``).

Diagnosis
---------

*Port register moves.* The ECO round moves a port register that its own
timing puts more than 50 ps after the mean up its clock branch. With
sign-off's register set, 58 input registers of ``u_ingress0`` lay 50 to
53 ps late on its estimates, and all 58 were moved onto one net::

   eco: 619 port registers, mean clock arrival 865.1 ps
   eco: u_ingress0/input_grad_q\[11\]$_DFFE_PP_ clocked from clknet_0_u_ingress0\/_2809_, 856.0 ps for 918.4 ps

That net's driver then carried 58 more clock pins. The stage timed the
moves on parasitics extracted before them, which is the likely reason that
it did not see the load. Sign-off sees it: the clock slew at those registers is 106 ps against
60, they are now the latest port registers (884 ps against a mean of
803 ps), and the inputs that they capture miss hold in flat timing. The
four hold misses of sign-off end on chain inputs (SI) of ingress registers,
which a later capture clock explains as well, though those paths were not
traced one by one. The move was written for one late register in the bank,
and moving registers one at a time cannot serve a whole late group.

*Scan enable slew.* ``wire7921``, a BUFx16f that repair placed at
x = 205 um, drives the scan enable of 17 clock gates spread from x = 54 to
205 um, and the slew at the far ones is 411 ps. Neither the global
route's repair, which holds slew 20% under its limit on its estimates, nor
the ECO round's repair on the detailed route's extraction split that net,
and the ECO round's full reroute then laid every wire again, so the wires
that it repaired against are not the final ones. Which of these let the
net through was not traced. The flow's constraints hold ``scan_en`` by
case analysis, but OpenSTA still reports this slew with them (411.5 ps on
the final database and SPEF), so the case analysis does not hide it.

*VSS drop.* As in the trial on the routed database (run record *Top power
grid*), 2.26% at the west end of the spine. The spine straps of commit
``63ab302`` are not in this build.

Next
----

The port register move must take a whole late group up together: move the
leaf buffer that drives them to an earlier net, so that one pin of load is
added, and read the arrivals again before the next move. The scan enable
tree needs the ECO round's slew repair to reach it, or a buffer tree by
location. These and the spine straps call for another rebuild of the top
from its grid.

What was not run
----------------

The flow with the spine straps, and any fix of the misses above.
