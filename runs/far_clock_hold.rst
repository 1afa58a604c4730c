Far clock groups and the top's hold margin
==========================================

The build at ``a0e8ece`` (run record *Clean build at 520faa0 and the ECO
round's port fix*) left two misses at the top, both from the ECO round's own
fixes: clock slew of 90.4 ps at TT behind a far clock buffer, and flat
timing hold of -0.43 ps in the ingress stage. We traced both on that build's
databases and tried the changes on its detailed route of the top in scratch
sessions that ran the ECO round at eight threads, before they went into the
flow.

Clock slew
----------

The round's far-clock step gives registers more than 80 um from their leaf
buffer a buffer of their own at their centre. On the route of ``a0e8ece`` it
moved five ``u_core_regs/bank_active`` registers and left the sixth, 67 um
from the leaf, where it was. The final database shows the leaf buffer at
x = 135.6 um driving a dummy load beside it, that register at 203.0 um and
the new buffer at 242.5 um::

   clknet_2_3__leaf_u_core_regs/_1747_   driver clkbuf_2_3__f_u_core_regs/_1747_ BUFx12f at (135.6, 126.4)
      load clkload371 BUFx4                                  (135.6, 126.1)
      load u_core_regs/bank_active[4] SDFHx1                 (203.0, 128.5)
      load eco_far_clock_0 BUFx12f                           (242.5, 128.3)

One 108 um wire with a register tapped on it gave 90.4 ps at TT at two pins.
The two other far buffers of that round each had one register at 94 and
96 um on a wire with no tap, and passed.

The step now takes the leaf's other registers that lie nearer the new
buffer's centre than the leaf buffer, and puts a repeater of the leaf
buffer's type every 50 um on the way out. On the same route it gave::

   eco: 6 registers on clknet_2_3__leaf_u_core_regs\/_1747_ moved to eco_far_clock_0, 102 um from the leaf, 2 repeaters
   eco: 2 registers on clknet_4_15__leaf_core_clk_regs moved to eco_far_clock_1, 76 um from the leaf, 1 repeaters
   eco: 1 registers on clknet_4_2__leaf_core_clk_regs moved to eco_far_clock_2, 96 um from the leaf, 1 repeaters

The moved registers' hold is still raised by 0.55 ps for each micron of
that wire, the delay that sign-off gave an unrepeated wire, so with the
repeaters it is raised by more than it needs.

Hold margin
-----------

The failing path runs from ``u_ingress1/input_grad_q[92]`` through one
inverter to ``grad_q[0][92]``, two registers under different clock gates
whose clock paths part after ``clkbuf_2_1__f_core_clk`` and then pass
separate chains of delay buffers (18 on the launch side). The ECO round had repaired every hold endpoint of
the top to its 8 ps margin on the extracted wires of the detailed route,
and its full reroute moved the clock wires. Sign-off then read that path at
+0.2 ps at FF and flat timing at -0.43 ps. In the build of ``fb87bdb`` the
same class had +2.5 ps, so the reroute took 5.5 to 7.8 ps in the two
builds. Sign-off of ``a0e8ece`` at FF read these hold endpoints of the top:

=============  ======
Hold slack     Count
=============  ======
under 8 ps     26
under 12 ps    903
under 14 ps    1,645
under 20 ps    4,594
=============  ======

The top's own paths are now repaired to 12 ps in its ECO round. Paths from
a bank's outputs, which flat timing read 11 to 13 ps worse than the round
did (+1 to +3 ps, for example ``gen_bank[5].u_bank/u_protect/ctl_err_valid``
to ``u_core_regs/event_valid_q[5]``), are raised to 18 ps instead of 14.

The first trial raised the inputs by the same 4 ps. It inserted 2,980 hold
buffers against 1,610, and the reroute no longer converged::

   a0e8ece, 8 ps margin   12100 2340 1935 288 134 113 51 39 23 19 7 7 2 2 0
   12 ps on every path    13269 3395 2766 1083 812 719 691 667 647 609 443 251 240 158 155 153 139 1101 393

Every violation left after the fifteenth pass lay in x = 1.6 to 2.3 um and
y = 120 to 130 um, at the west edge below the ingress pins. The 6 x 14 um
there already held 485 cells after detailed routing, and the ECO round of
``a0e8ece`` had added 177 hold buffers to it. The trial added 243, and all
of them were on input-port paths, found by tracing each one's input back
through buffers to a port. The inputs are therefore repaired to the 48 ps
that they had before (36 ps early with the 12 ps margin, where it was 40 ps
early with 8 ps). That trial inserted 2,862 hold buffers.

Trial on the route of a0e8ece
-----------------------------

With both changes, the ECO round on the top's detailed route of ``a0e8ece``
inserted 2,862 hold buffers and its reroute ended clean after ten passes
(``12638 2501 1998 267 144 92 40 36 36 0``). We wrote its final database and
GDS in scratch and ran ``signoff run signoff/ere.toml --only clocks,slack``
on them with the banks' views of that build:

==============================  ==============  ==============
Figure                          ``a0e8ece``     this ECO round
==============================  ==============  ==============
Clock slew at TT (limit 60 ps)  90.4 ps, fail   51.8 ps
Port register skew at SS        35.0 ps         33.6 ps
Setup, func SS                  +7.2 ps         +10.6 ps
Hold, FF                        +0.2 ps         +8.6 ps
==============================  ==============  ==============

We then ran the whole ``signoff run signoff/ere.toml`` and ``make
check-flat`` on the same trial. Flat timing passed in both modes at both
corners, with hold at func FF of +0.50 ps, on
``gen_bank[5].u_bank/u_protect/ctl_err_valid`` to
``u_core_regs/event_valid_q[5]``, a path from a bank's output that read
+1 ps at ``a0e8ece`` too, so the 18 ps margin did not reach it. The top's
own ingress path that failed before is no longer among the 20 worst. The
sign-off run gave::

   SIGNOFF FAIL ere (not signed off): 27 passed; failed: rebuilt, levels, record; not applicable: lock, frozen, antenna, faults

The three failures come from the scratch set-up and not from the layout:
the bump feed points were not written there (``rebuilt``), the bank's own
sign-off run is not in that folder (``levels``), and the committed record
of ``a0e8ece`` is not this layout (``record``). Without the bank's run the
top counted no bank power (13.0 mW against 250.6 mW), so its ``power`` and
``ir`` results say nothing about the banks' load. Timing, clocks, DRC, LVS,
routing, mutants (29 of 30) and the other checks passed. The trial mixes
the bank of ``520faa0``, the top's route of ``520faa0`` and the ECO round
of ``0dff2a2``, so it signs nothing off. The flow takes both changes from
commit ``0dff2a2``.
