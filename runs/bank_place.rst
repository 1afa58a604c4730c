Bank through placement
======================

The bank ran through floorplan, scan, power grid and placement with
``make place-bank`` (eight threads) on the netlist with the twelve-entry
FIFO, synthesized from commit ``41c4d82`` (the bank's RTL is unchanged since
``7b36700``), with the scripts of commit ``bd3591a``. Timing is at SS with the
function-mode SDC, 35 ps of setup uncertainty and 5% derates, with ideal
clocks and placement parasitics.

The outline follows from the area. The synthesized cells (6,158 um2) plus
scan (531 um2) plus 12% for the tree and repair give 7,491 um2, which at 54%
needs 13,870 um2 beside the SRAMs. The SRAM row needs about 107 um, but at
that width six banks in three columns would give the top a ratio of only
1.3, so the width grows on the 1.728 um grid until the top reaches 1.6:1.

::

   bank: 7491 um2 of cells expected after repair, core 150.336 x 116.640 um, SRAM channels 5.00 um, top ratio 1.61
   scan: 7280 flops swapped, 109 clock gates on scan_en, 0 reset synchronizer flops kept out
   placed: 47003 cells, 6626 um2 of cells with 105 um2 of taps, 9 macros of 3376 um2, core 17373 um2, utilization 48.1%
   worst slack max 13.5
   tns max 0.0

The first run at this outline spread the width into the SRAM channels
(13.94 um each), which failed the floorplan check's channel rule (4 to 10 um)
and left the channels' short rows to hold buffers only. The SRAM row is now
centred with 5 um channels, and the 21 um at each end take logic rows with
taps; placed slack went from +4.6 to +13.5 ps. Global routing of the placed
bank reports no overflow (24.1% of the routing resource used).

The worst endpoints are the FIFO's key and gradient entries, written from the
update ports (800 ps input budget) through the entry's write select. The
picture (``ere_bank_place.png``, coloured by module) shows the FIFO along the
pin edge in the north, the eviction buffer below it, and the lanes above the
SRAM pairs.

=========================  ==============  ==============  ==============
Figure                     Eight entries   Twelve, wide    Twelve, centred
                                           channels        SRAM row
=========================  ==============  ==============  ==============
Synthesized cells          44,880          48,733          48,733
Flops                      6,597           7,280           7,280
Core (um)                  124.4 x 131.8   150.3 x 116.6   150.3 x 116.6
SRAM channels (um)         8.78            13.94           5.00
Utilization, placed        48.4%           47.9%           48.1%
Setup slack, placed (SS)   +28.7 ps        +4.6 ps         +13.5 ps
=========================  ==============  ==============  ==============

The eight-entry column is the first placement (outline for four columns of
banks at the top). Not yet run: clock tree, hold repair, routing, and timing
at the fast corner.
