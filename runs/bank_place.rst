Bank through placement
======================

The bank ran through floorplan, scan, power grid and placement with
``make place-bank`` (eight threads) on the netlist with the twelve-entry
FIFO, synthesized from commit ``7b36700``. Timing is at SS with the
function-mode SDC, 35 ps of setup uncertainty and 5% derates, with ideal
clocks and placement parasitics.

The outline follows from the area. The synthesized cells (6,158 um2) plus
scan (531 um2) plus 12% for the tree and repair give 7,491 um2, which at 54%
needs 13,870 um2 beside the SRAMs. The SRAM row needs about 107 um, but at
that width six banks in three columns would give the top a ratio of only
1.3, so the width grows on the 1.728 um grid until the top reaches 1.6:1.

::

   bank: 7491 um2 of cells expected after repair, core 150.336 x 116.640 um, SRAM channels 13.94 um, top ratio 1.61
   scan: 7280 flops swapped, 109 clock gates on scan_en, 0 reset synchronizer flops kept out
   placed: 46905 cells, 6618 um2 of cells with 86 um2 of taps, 9 macros of 3376 um2, core 17373 um2, utilization 47.9%
   worst slack max 4.6
   tns max 0.0

The worst endpoints are the FIFO's gradient entries, written from the
update ports (800 ps input budget) through the entry's write select. The
picture (``ere_bank_place.png``, coloured by module) shows the FIFO along the
pin edge in the north, the eviction buffer below it, and the lanes above the
SRAM pairs.

=========================  ==============  ==============
Figure                     Eight entries   Twelve entries
=========================  ==============  ==============
Synthesized cells          44,880          48,733
Flops                      6,597           7,280
Core                       124.4 x 131.8   150.3 x 116.6
Utilization, placed        48.4%           47.9%
Setup slack, placed (SS)   +28.7 ps        +4.6 ps
=========================  ==============  ==============

The eight-entry column is the first placement (outline for four columns of
banks at the top). Not yet run: clock tree, hold repair, routing, and timing
at the fast corner.
