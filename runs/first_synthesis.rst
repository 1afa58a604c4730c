First synthesis and the bank count
==================================

Both levels were synthesized with the approved cell list, an empty adder map,
LVT first and clock gates on every register group with an enable (ORFS
synthesis through ``make synth-bank synth-top``, RTL of commit ``e7251df``).
The counts are Yosys's, with scan not yet inserted.

==============  ==========  ===========  =======  =====  =====  ==============
Level           Plan        Synthesized  Logic    Flops  ICGs   Setup at SS
==============  ==========  ===========  =======  =====  =====  ==============
``ere_bank``    25,000      44,889       34,618   6,597  105    +140.6 ps
``ere``         18,000      17,997       12,002   4,879  130    +338.4 ps
==============  ==========  ===========  =======  =====  =====  ==============

Setup is at SS on the netlist with ideal clocks and no wires. SLVT was 0% at
both levels: with SLVT offered to ABC it spread to 31.5% of the bank even on
paths with 350 ps to spare, so synthesis uses LVT and RVT, and SLVT stays
available to repair.

The bank came out 80% above the plan's count. Most of it is storage with
its multiplexers: the input FIFO (7,474 cells, 1,359 flops), the eviction
buffer (6,210, 2,031 flops), the protection unit (5,980) and eight lanes of
about 2,290. Its cell area (5,718 um2 synthesized, about 6,200 with scan) is
much closer to the plan's 5,450 um2, since most of the extra cells are small.

The total with ``BANKS`` banks is 17,997 + ``BANKS`` x 44,889:

=====  =========
BANKS  Total
=====  =========
6      287,331
7      332,220
8      377,109
=====  =========

Six banks lie nearest the 218,000 of the plan, so ``BANKS`` is 6 from commit
``1cf50ac`` on, with 54 SRAMs. The total is still 32% above the plan. No
function was cut or added to move it.

After the input FIFO grew to twelve entries (see *Input FIFO depth at six
banks*), the bank is
48,733 cells (7,280 flops) and the top 17,989, about 310,000 in all.
