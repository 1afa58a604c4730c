Bank to GDS
===========

The bank was taken from its placed database through the clock tree, global
and detailed routing, an ECO round and the GDS. Four runs decided how.

Clock tree
----------

The bank's clock passes the root gate (``u_root_gate``, which stops a
disabled bank) and then about a hundred clock gates that synthesis put in
front of the FIFO entries, the pipeline stages and the check-bit blocks. The
tree builder treats the gates as macro sinks, builds a tree behind each gate
first, and pads the branch of the plain registers on the root net with delay
buffers until it meets the gated branches.

The SRAMs' clock pins are taken off the net before the build, because the
builder would give them a macro tree of their own. In the first run they
went back onto the root net itself, one ``ICGx1`` output driving nine SRAMs
spread over 150 um, and the latency at every flop rose by about 1.6 ns::

   2130.5 source latency u_issue/init_done$_SDFF_PN0_/CLK ^
    -65.6 target latency u_root_gate/u_icg/CLK ^
   2089.1 setup skew
   worst slack max -1332.3

In the second run each SRAM went onto the nearest leaf of the register
tree. That leaf then drove an SRAM 20 to 30 um away besides its own flops,
and its flops were clocked 58 ps late. Hold repair at both corners then
stopped after 10,340 buffers (``RSZ-0060 Max buffer count reached``), nearly
all on scan paths from ``QN`` to ``SI`` next to that skew. In the third run
each SRAM gets a twin of the nearest leaf buffer, on the leaf's input net and
placed at the SRAM's clock pin, so that the leaf's flops keep their load.
The flops' latencies at SS then lie between 400 and 500 ps, and hold repair
needed 1,432 buffers. The cap on hold buffers was raised from 20% to 40% of
the instances, since a tree this deep leaves about 30 ps of OCV pessimism on
every path between branches.

==========================  ============  ============  ============
Run                         Setup (ps)    Hold (ps)     Hold buffers
==========================  ============  ============  ============
SRAMs on the root net       -1332.3       not reached   none
SRAMs on leaves             -137.7        stopped       10,340
SRAMs on leaf twins         -14.1         +5.9          1,432
==========================  ============  ============  ============

The figures are after the clock tree's repair, on placement parasitics.

Global route and the bank's input budget
----------------------------------------

At global route the worst setup slack was -35.4 ps over 650 endpoints, all
in the input FIFO. The worst ended on the enable of an entry's clock gate::

   u_fifo/_20511_/ENA (ICGx1_ASAP7_75t_R) 1380.52 1415.88  -35.36 (VIOLATED)

The enable is decoded from ``upd1_valid`` and the write pointer, and the gate
is clocked about 230 ps before the flops whose mean arrival the input budget
counts from. With 800 ps of input delay, the decode had about 200 ps. The
top's spine paths had 183 ps of slack at placement, so 150 ps of the budget
moved to the bank (input delay 650 ps, document *Constraints*). At global
route the next run then had +5.0 ps of setup slack and +6.0 ps of hold slack
after repair, against -64.2 ps before it.

Detailed route
--------------

The first detailed route stopped in its first iteration::

   [ERROR DRT-0255] Maze Route cannot find path of net lane_rdata\[142\]
   in worker of routeBox ( 55860 0 ) ( 59850 3990 ).

Every failing net had a pin on an SRAM in the channel between lanes 2 and
3. The channels held rows 4.4 um long, and their M1 and M2 rails met the
channel's M5 straps in a via stack every row, a wall along the pins. The
floorplan now keeps no row shorter than 6 um, so the channels hold no rows,
and the hold buffers of the SRAM inputs stand in the rows above the SRAMs.

The run without channel rows stopped in the same way at the same SRAM
(lane 3). Every failing pin lay on an ``R0`` SRAM, whose pins are on its west
edge. The SRAM grid's M5 pairs were offset from each macro's lower left
corner, so the first pair stood 0.44 um from the pins of an ``R0`` SRAM and
1.8 um from those of an ``MY`` one. The global router counts M5 over the
macro as free, but the detailed router found only the few tracks between the
pin edge and the pair. The SRAM grid now has three pairs centred on the
macro, 2.15 um from either edge.

The run with the centred SRAM grid stopped in the same way, at the same
SRAM (lane 3, ``R0`` at x = 59.238 um), in the same column of router workers
(x 55.86 to 59.85 um). Its clock tree needed 6,875 hold buffers and ended at
+14.9 ps of setup and +5.9 ps of hold, and global route at +8.8 ps and
+6.5 ps with no overflow. The failing paths run from the boundary of a worker
on M5, on the first track inside the SRAM's edge, down to a pin on M4 inside
the SRAM's M4 obstruction. The other ``R0`` SRAMs were not reached before
the router stopped, so it is not known whether they route. Three different
floorplan changes have not removed the fault, and the cause is not found.
The bank therefore stops at global route (``6_groute.odb``), and the top,
which needs the routed bank's views, has not run its clock tree or routing.

The picture ``ere_bank_final.png`` shows the routed bank, coloured
by module.

SRAM pins off the track grid
----------------------------

The cause was the SRAMs' height above the track grid. The SRAMs stood on the
core's lower edge at y = 0.54 um, and a pin of ``fakeram7_256x34`` is an M4
square 24 nm on a side, 48 nm from the macro's origin. The M4 tracks run at
0.012 um plus multiples of 0.048 um, so every pin's centre lay 12 nm off its
track, and a wire on the nearest track covered half of the pin and touched
the SRAM's M4 obstruction with its other half. The router could reach a pin
only with an off-track wire. All 711 signal pins were off the grid, not only
lane 3's. Why the router gave up at lane 3 first was not traced, since with
the SRAMs on the grid no pin failed.

``place_macro`` now places each SRAM, and it lifts the row 36 nm onto the
grid (y = 0.576 um). The floorplan check counts the SRAM pins whose centre is
off an M4 track, and its bad-input test moves the key SRAM back down and sees
79 pins fail. With that change alone the bank routed::

   [INFO DRT-0199]   Number of violations = 15219.    (iteration 0)
   [INFO DRT-0199]   Number of violations = 1777.     (iteration 1)
   [INFO DRT-0199]   Number of violations = 0.        (iteration 6)
   routed: 0 nets unrouted, 0 violations left

The three earlier changes (no rows in the channels, the SRAM grid's pairs
centred, the input budget) were kept, since each stands on its own, but
none of them was the cause.

The routed bank, extracted, had +22.9 ps of setup slack and +2.0 ps of hold
slack at the worse corner, with no routing violation and no antenna
violation. Hold was inside the 8 ps margin that the bank keeps for the flat
timing of both levels at 165 endpoints.

ECO round
---------

The ECO stage added 93 hold buffers, destroyed the wires of the 674 nets
whose cells were new, resized or moved, and rerouted. The detailed router
read the kept wires of the other nets as conflicts::

   Completing 100% with 1656168 violations.
   Error: checkConnectivity break, net scan_in[0]

and stopped after its first pass, with 8,018 nets reported as ``pin not
visited``. The global router's guides had changed only on the nets whose
wires had been destroyed, so the guides were not the cause. The stage now
destroys every signal wire after the repairs and routes again from the
updated guides, which costs a full detailed route.

That round added 93 hold buffers and routed clean (0 violations). Its
figures in the table below are the stage's own, before the repairs.

First sign-off runs
-------------------

The first whole ``signoff run`` of the routed bank failed three checks
besides the record::

   fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_in[0], ...
   fail hold/shift/SS: -0.086355 ns (at least 0), scan_in[2] to u_fifo/entry_key[1][23]$_DFFE_PP_/SI
   fail port_skew/func/SS/core_clk: 0.074933 ns (at most 0.0625), bank_enable$_DFF_P_/CLK at 0.4411, mean 0.3662

Placement buffers every input port, but it does so before the chains are
stitched, when ``scan_in`` has no load, so the chain inputs met their first
flops directly. The functional constraints hold ``scan_in`` by case
analysis, so no stage had timed the shift hold from those ports either. The
ECO round now buffers each chain input and repairs its hold against an
input delay of 0 ps from the mean clock arrival. In the second run both
checks pass.

``bank_enable`` drives the root clock gate, so its flop is clocked ahead of
that gate, together with ``bank_reset_n``, on a branch that the tree builder
padded with a chain of about a hundred delay buffers to meet the gated
branches. Both landed 73 ps from the port registers' mean at SS, over the
limit of 62.5 ps. The ECO round now finds the port registers itself (the
2,351 registers that a port reaches through logic alone, the same count as
sign-off's), and moves each one that lies more than 50 ps from their mean up
its own branch, through buffers alone, to the net whose arrival lies nearest
the mean::

   eco: 2351 port registers, mean clock arrival 394.3 ps
   eco: a1_update$_SDFF_PN0_ clocked from clknet_2_0_0_clk_regs, 395.0 ps for 445.2 ps
   eco: bank_enable$_DFF_P_ clocked from delaynet_99_core_clk, 386.2 ps for 471.1 ps
   eco: bank_reset_n$_DFF_P_ clocked from delaynet_99_core_clk, 386.4 ps for 471.0 ps

Its own timer reads about 27 ps later than sign-off's at every register,
which does not change the differences. The first attempt left the two tree
buffers that had fed ``bank_enable`` and ``bank_reset_n`` with no load, and
the router stopped on them (``DRT-0222 Pin clkbuf_1_0__f_core_clk_regs/Y is
not visited by any guide``), so such buffers are now removed with their
nets. The third run then passed the port skew at 33 ps.

========================  ==================  ==================  ==================
Check                     First run           Second run          Third run
========================  ==================  ==================  ==================
slack, worst hold         -86.4 ps (shift)    +6.0 ps             +5.9 ps
slack, worst setup        +18.3 ps            +17.5 ps            +20.4 ps
electrical                4 ports unbuffered  pass                pass
clocks, port skew at SS   74.9 ps             73.3 ps             33.1 ps
IR drop, VDD              pass                0.37% (limit 1%)    0.29%
DRC, LVS                  pass                pass                pass
verdict                   FAIL                FAIL (clocks)       FAIL (stale row)
========================  ==================  ==================  ==================

The third run failed only because the pending row for the port skew had
nothing left under it. With the row removed, the fourth whole run ended::

   SIGNOFF PASS ere_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
