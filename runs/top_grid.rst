Top power grid
==============

The second whole sign-off run of the top (layout of commit ``d64650f``)
missed the top's 2% share of the static drop on both rails::

   FAIL  ir   fail drop/VDD: 2.2674 % (at most 2), 15.9 mV at gen_bank[2].u_bank (398.88, 57.114)
              fail drop/VSS: 2.9194 % (at most 2), 20.4 mV at u_ingress0/input_grad_q[69]$_DFFE_PP_ (6.291, 135)

and drc found 449 M7.W.2 markers (M7 wider than 640 nm) at the M7 landings
of the full-width stacks from the banks' M6 pins to the 1.6 um M9 straps.

Diagnosis
---------

The drop analysis draws each bank's current (56 mA a rail) along the
bank's vertical centre line, one point on every M6 pin, and the current in
its resistor report shows how it then flows. The bank's M6 pins are
0.288 um high and run the width of the bank, so the current first runs
along them, at about 1.3 ohm/um, to the nearest stack of its own rail.
With one M9 strap a rail every 12.5 um, that can be 9 um away. It then
spreads over M8 and M9 to the bumps. The drop at each bank followed its
centre's distance to the nearest bump of the rail (VSS 17.4 mV at bank 0,
26 um from a VSS bump, and 10.8 mV at bank 2, 7 um from one).

The VSS miss at the west end of the spine had a second cause. The spine
has no M8, so its current reaches the first VSS bump column, 44 um to the
east, only up M9 into the banks' M8 or along the 18 nm M2 rails. M8 over
the spine was the first idea (trials 1 to 6), and the denser bank M8 and
wider M9 the one that held (trial 7).

Trials
------

Each trial replaced the grid of the routed database of ``d64650f`` with
pdngen and ran ``signoff run --only ir`` on it with the same power and bump
feed points. The signal wiring was not rerouted around the new shapes, so
these figures judge the grid alone, and only a whole sign-off run counts.

=====  ==========================================================  =======  =======
Trial  Grid                                                        VDD      VSS
=====  ==========================================================  =======  =======
0      as routed: M6-to-M9 stacks at full width                    2.27%    2.92%
1      M8 over the spine, stacks to the M6 pins two columns wide   2.58%    2.78%
2      as 1, stacks six columns wide (0.6 um landing)              2.28%    2.58%
3      as 2, one M7 strap a rail every 12.5 um over the banks      1.86%    2.37%
4      as 3, two M8 straps in each gap between M6 pin pairs        1.48%    2.21%
5      as 4, M9 straps 2.0 um wide instead of 1.6                  1.37%    2.05%
6      as 5, two M7 straps a rail every 12.5 um                    1.21%    1.68%
7      as 6, without M8 over the spine                             1.31%    1.46%
=====  ==========================================================  =======  =======

Trial 1 shows the trade that M7.W.2 forces. Two columns of cuts keep the
landing at 0.15 um but raise the drop at the banks by 2 mV, because the
current of each M6 pin passes through few cuts. Six columns give a 0.6 um
landing, just under the rule's 640 nm and off its forbidden even multiples
of 64 nm (M7.W.3). The M7 straps, 0.544 um wide, give each M6 pin a way up
at most 4.5 um from any point, and the extra M8 and the wider M9 lower the
spreading resistance to the bumps. M7 carried 1.7% of the top's signal
wiring at global route, so the straps cost it little over the banks.

A drc run on the GDS of trial 6's grid alone (``signoff run --only drc``,
stopped after 203 of its windows) found rules that the old grid never
broke, all in the spine: V8.W.1 (566 markers), V8.S.1-2 (327), M8.S.1 and
M8.L.1 (12 each). The spine's M8 straps came from a grid of their own, so
where a rail stack met a strap of its own net, the stack's V8 array and
the strap's overlapped, and the stack pads of the other rail stood under
the strap (2,096 pads within 0.1 um of a strap of the other net, counted
in the database). pdngen then left out those stacks, which is why trial 7,
without M8 over the spine, reads less drop on VSS than trial 6: its
worst point is the west end of the spine at 10.2 mV, against 20.4 mV
before.

Fix
---

Trial 7 is the grid in ``flow/ere/pdn.tcl``: 2 um M9 straps, no M8 over
the spine, and over each bank two M8 straps in every gap, four M7 straps
every 12.5 um, M6 to M7 and M7 to M8 vias, and six-column stacks to M9.

Whole run
---------

The top was rebuilt from its floorplan with this grid (flow of commit
``cb9b57b``) and went through a whole ``signoff run`` (55 minutes). Its
drop and drc lines::

   OPEN  ir    1 of 2 items passed
         fail drop/VSS: 2.2107 % (at most 2), 15.5 mV at u_ingress0/input_grad_q[33]$_DFFE_PP_ (7.101, 131.76)
   FAIL  drc   3 of 4 items passed
         fail pending/*: nothing fails under the pending row ere:drc: remove the row
         note: 158015 markers lie in 19 rules that stock blocks break too, and are not judged

==================  ===============  ===============
Item                Second run       Third run
==================  ===============  ===============
VDD drop            2.27%            under 2%
VSS drop            2.92%            2.21%
drc, M7.W.2         449 markers      none
==================  ===============  ===============

The M7.W.2 markers are gone, and VDD passes. VSS still misses at the west
end of the spine, where the ingress logic is densest and the nearest VSS
bump column is 43 um away. The same grid on the older layout read 1.46%
there (10.2 mV). Why the rebuilt layout draws more at that spot has not
been traced; its cells and their activity there differ from the older
layout's. The
spine needs a horizontal path to the bumps that does not collide with the
rail stacks: M8 straps in the core grid itself, with edges between rails,
so that pdngen builds one stack through them, is the next attempt.

Spine straps
------------

The rebuild of the top with the flow of commit ``fd84b82`` read the same
miss on its routed database (``signoff run --only ir`` on a copy of
``7_droute.odb``)::

   fail drop/VSS: 2.1941 % (at most 2), 15.4 mV at u_ingress0/hold12987 (7.101, 133.92)

The drop along the spine falls steadily from the west end to the first VSS
bump column. The worst VSS voltage of the cells in each 5 um of the spine's
west part:

=========  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====
x (um)     0     5     10    15    20    25    30    35    40    45    50
VSS (mV)   15.3  15.4  15.1  13.3  13.3  12.6  11.1  9.8   8.3   7.6   5.7
=========  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====

So the spine lacks a horizontal path rather than a way up. M8 straps in
the core grid, at widths of 0.1, 0.16 and 0.2 um, stopped pdngen::

   [WARNING PDN-0178] Remaining channel (0.0000, 116.0910) - (475.2000, 131.4990) on M2 for nets: VDD, VSS
   [ERROR PDN-0179] Unable to repair all channels.

and so did the same straps drawn before pdngen. Drawn after it, one strap
over every rail on the rail's own net (213 straps, 0.16 um wide) takes in
the M8 landings of the rail stacks, which are 0.168 x 0.032 um and
0.154 x 0.04 um, and keeps 0.17 um from the other rail's landings. On the
same routed database with those straps added:

=====  ===============================  ======================================
Rail   Without spine straps             With spine straps
=====  ===============================  ======================================
VDD    1.43%, 10.0 mV in the spine      1.32%, 9.2 mV at gen_bank[2].u_bank
VSS    2.19%, 15.4 mV at the west end   1.70%, 11.9 mV at gen_bank[0].u_bank
=====  ===============================  ======================================

and ``signoff run --only grid`` passed on it. The straps are now a stage of
the top's grid (``flow/ere/spine_straps.tcl``). They have not yet been
through placement, routing or drc in a full build, so the figures above
rest on a trial database whose signal wiring was not routed around them
(M8 carries no signal at the top).
