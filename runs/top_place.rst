Top through placement
=====================

Eight banks, spread spine
-------------------------

The first top placement (eight banks, outline 525.3 x 324.0 um, bank views
written from the placed bank) ended at -1038 ps:

::

   worst slack max -1038.0
   tns max -132617.1

The worst paths were inside ``u_core_regs`` and the distributor, for example
from ``event_valid_q[2]`` to ``corrected_q[3]`` through 21 cells, seven of
them ``BUFx16f`` wire repeaters. The spine is about a tenth full, and global
placement at that density spread each module along the whole 525 um spine.
The second worst group was the returning ``upd_credit`` pulse, which crossed
the spine from the farthest bank straight into the distributor's decision.

Global placement now runs at a target density of 0.70 with routability mode
off (routability mode read the bank rows, which leave the top only M7, as
overflow and spread the cells again), and the credit pulse is registered at
the west end (seven-cycle credit loop, twelve FIFO entries). With the first
of these the same netlist placed at +174.9 ps.

Six banks, power grid
---------------------

With ``BANKS`` = 6 the top is 475.2 x 291.6 um (ratio 1.63) with a spine of
58.3 um. The power-grid stage failed its own connectivity check:

::

   [ERROR PSM-0069] Check connectivity failed on VDD.

``pdngen`` reported 1,548 obstructed M6-to-M9 via stacks onto the banks' M6
supply pins: on every south-row bank (R0) the VDD stacks, and on every
north-row bank (MX) the VSS stacks, that is always the upper strap of each
M6 pair. A scratch run with the M8 straps over the banks left out had no
obstructed stack, so the M8 straps were in the way. Printing them showed
that a macro grid's stripe offset places the stripe's centre line: the
script had subtracted half the strap width, which put each 1.6 um M8 strap
0.8 um low. In the eight-bank bank that still fell inside the gap between
M6 pairs; in the shorter six-bank bank it reached the upper strap of the
pair below. With the offset set to the gap centre, no stack is obstructed
and both nets pass the grid check (commit ``bd3591a``).

Six banks, placed
-----------------

::

   top: 667 signals past the keep-out need bands of 16.6 um, spine 58.32 um, outline 475.200 x 291.600 um, ratio 1.63, spine utilization 12%
   placed: 20559 cells, 3255 um2 of cells with 72 um2 of taps, 6 macros of 105211 um2, core 138568 um2, utilization 10.0%
   worst slack max 183.1
   tns max 0.0

The worst core paths run from the stream queues through the distributor's
decision to the queue counts (+183 ps) and to ``in1_ready`` (+194 ps). The
banks are timed by the views of the placed bank (ideal clocks). Global
routing of the placed top reports one overflow, one vertical gcell near the
ingress pins at the west edge. The picture is ``ere_place.png``: ingress and
distributor at the west end of the spine, the core registers near the centre
and the egress logic east of them.
