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

The top therefore has no detailed route, no GDS and no whole sign-off run.
