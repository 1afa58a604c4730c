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
M6 pair, whose two straps stand 0.096 um apart. The same scripts built a
connected grid over the eight-bank floorplan. The cause is not settled yet;
a wider spacing inside each M6 pair of the bank is the first thing to try.
The top has not been placed with six banks, so its placed timing is open.
