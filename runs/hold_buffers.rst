Hold buffers and the clock tree
===============================

We counted the hold buffers of both levels and traced where they come from,
on the release build of commit ``fb87bdb`` (the signed-off design). Three
databases of each level were read: ``5_cts_tree.odb`` (tree built, before
any repair), ``5_cts.odb`` (after the clock tree stage's setup and hold
repair) and ``final.odb`` with ``final.spef``. The sessions were plain
OpenROAD sessions with the flow's SS and FF views, the functional
constraints and the don't-use list. The two clock tree databases were timed
on placement estimates with the clock wires on M5, as the stage itself
times them. Hold is judged against the repair's 8 ps margin.

Hold buffers
------------

The repair names its buffers ``hold`` followed by a number (for example
``u_fifo/hold4711``), so they can be told from the tree's ``clkbuf``,
``clkload`` and ``delaybuf`` cells and from the ECO round's own named
buffers. Every one is a ``BUFx2_ASAP7_75t_R``, except five ``BUFx6f`` in
the bank.

==========================  ==================  ==================
Figure                      ``ere_bank``        ``ere``
==========================  ==================  ==================
Endpoints, clock tree       6,594               4,317
Inserted, clock tree        7,963               7,542
Inserted, global route      194                 453
Inserted, ECO round         161                 1,274
``hold*`` in final.odb      8,318 (606.7 um2)   9,269 (675.7 um2)
ECO named hold buffers      none                819 ``eco_block_hold``,
                                                37 ``eco_far_hold``
Share of cell area, CTS     7.9%                13.1%
==========================  ==================  ==================

The endpoint counts are the repair's own (``RSZ-0046``). The earlier
figure of about 1,400 buffers for the bank comes from its third clock tree
run at ``163101e`` (run record *Bank to GDS*, section "Clock tree"). The
release build's bank needed 7,963, close to the 6,875 of its later run at
that commit. We did not trace what changed in between.

Each buffer was given the class of the worst hold path through it, from a
report of every endpoint under 40 ps. Buffers on no such path (about 1,100
in the bank) were classed by their loads, where a load on ``SI`` makes a
scan path and a port or bank pin on either side makes a boundary path.

=================  ========  ========  ========  ========  ========  ========
Class              Bank,     Bank,     Bank,     Top,      Top,      Top,
                   missed    CTS       final     missed    CTS       final
=================  ========  ========  ========  ========  ========  ========
Scan, QN to SI     4,120     6,377     6,694     3,278     4,979     5,333
Level's ports      1,912     902       928       325       1,967     2,926
Bank pins          n/a       n/a       n/a       201       37        97
Functional         622       684       696       513       559       913
=================  ========  ========  ========  ========  ========  ========

"Missed" counts the endpoints under 8 ps on ``5_cts_tree.odb`` (our
session finds 6,654 at the bank, the repair 6,594). The other columns count
buffers. In the bank 4,126 chain inputs have a buffer in front, eight at
most, and at the top 3,284, eleven at most. The top's port buffers at the
final stage were all classed by their loads, because none of their paths
is under 40 ps there. The ECO round repairs the top's input hold 40 ps
early, which the sign-off constraints do not.

Sign-off of the release found the bank's worst hold at func FF on a chain
input (+6.4 ps, ``a3_keyword[3]`` to ``c_key[24]/SI``), and three of its
five worst end on ``SI``. The top's worst there is a functional path
(+2.5 ps, ``u_ingress1/input_grad_q[98]`` to ``grad_q[1][98]/D``).

What the repair saw
-------------------

For every missed endpoint the launch and capture clock paths were compared
pin by pin. The common path ends at the last pin they share. The uncommon
part is the rest of each, the derate cost is 5% of its nominal delay on
both sides, and the nominal skew is the capture minus the launch arrival
without that derate. Times are in ps at the endpoint's worst corner.

=================  =====  ======  ======  ======  ======  ======  =====  =======  =======
Bank class         Count  Worst   Launch  Capt.   Skew    Derate  CRPR   Met, no  Met, no
                                                                         derate   skew
=================  =====  ======  ======  ======  ======  ======  =====  =======  =======
Scan, SS           397    -98.5   359.5   470.5   55.5    24.2    31.2   29       394
Scan, FF           3,723  -49.0   209.8   246.7   7.5     11.2    18.2   2,167    377
Ports, SS          594    -110.7  367.0   444.3   21.9    22.7    0      231      216
Ports, FF          1,318  -17.3   212.4   242.1   0.2     10.9    0      665      1
Functional, SS     14     -43.2   350.6   480.3   73.0    21.8    34.9   0        14
Functional, FF     608    -69.8   208.4   274.2   36.8    15.4    13.7   204      527
=================  =====  ======  ======  ======  ======  ======  =====  =======  =======

=================  =====  ======  ======  ======  ======  ======  =====  =======  =======
Top class          Count  Worst   Launch  Capt.   Skew    Derate  CRPR   Met, no  Met, no
                                                                         derate   skew
=================  =====  ======  ======  ======  ======  ======  =====  =======  =======
Scan, SS           456    -149.2  775.3   898.4   32.0    57.0    34.2   370      15
Scan, FF           2,822  -46.1   464.6   531.9   6.0     9.5     51.8   1,928    520
Ports, SS          320    -138.6  760.0   873.8   28.2    66.8    0      32       0
Functional, SS     104    -56.6   730.9   894.9   74.1    50.8    39.1   32       104
Functional, FF     409    -39.5   452.4   544.9   37.3    28.0    27.2   308      386
=================  =====  ======  ======  ======  ======  ======  =====  =======  =======

Launch, capture, nominal skew, derate and CRPR are means. The last two columns
count the endpoints that would meet the margin with the derate taken off
the uncommon part, or with the nominal skew at zero. Every missed scan
endpoint at either level meets it with both gone. The top's five port
misses at FF and its 201 bank pin misses are left out, since a bank pin's
launch time holds the bank's own insertion delay inside its timing arc.

A typical bank scan miss at SS, with the delay column and most lines of
the two clock paths left out::

   launch   107.72 ^ u_root_gate/u_icg/GCLK (ICGx1_ASAP7_75t_R)
            136.46 ^ clkbuf_0_clk/Y (BUFx12f_ASAP7_75t_L)
            235.03 ^ clkbuf_leaf_6_clk/Y (BUFx8_ASAP7_75t_L)
            266.15 ^ u_evict/_10086_/GCLK (ICGx1_ASAP7_75t_R)
            361.21 ^ u_evict/entry_sum[5][115]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
            420.26 v u_evict/entry_sum[5][115]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
            420.33 v u_protect/block_check[6][4]$_SDFFCE_PN0P_/SI (SDFHx1_ASAP7_75t_L)
   capture  164.91 ^ clkbuf_0_clk/Y (BUFx12f_ASAP7_75t_L)
            357.81 ^ delaybuf_35_core_clk/Y (BUFx12f_ASAP7_75t_L)
            431.55 ^ u_protect/_11017_/GCLK (ICGx1_ASAP7_75t_R)
            496.07 ^ u_protect/block_check[6][4]$_SDFFCE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
     10.00  506.07   clock uncertainty
    -28.45  477.62   clock reconvergence pessimism
             -65.47  slack (VIOLATED)

The worst scan and port misses at the top diverge at the root of the tree
(``wire9984`` and ``clkbuf_0_core_clk``). The scan path
``u_core_regs/event_bucket_q[26]`` to ``event_valid_q[3]/SI`` launches at
754 ps and captures at 945 ps through 41 cells, with 73 ps of derate on the
uncommon part (-149.2 ps). The port path ``in0_grad[126]`` to
``u_ingress0/input_grad_q[126]`` has 69 ps of derate (-138.6 ps).

Cause
-----

The chains are stitched after global placement, before any tree exists, in
vertical strips and 5 um bands, so a flop's neighbour on its chain is the
nearest flop and not the nearest one on its clock branch. On the bank's
tree of ``5_cts_tree.odb``, 5,243 of the 7,020 chain links join flops under
different clock gates, 617 join flops under one gate but on different
leaves, and only 1,160 share a leaf buffer. Of the 4,120 missed scan
endpoints 4,104 lie on a link across gates and 16 on a link across leaves,
and none on a shared leaf. At the top it is 3,255 and 23 of 3,278. A path
from ``QN`` to ``SI`` has no logic, only the flop's clock-to-output delay
(about 60 ps at SS and 30 ps at FF), so it has nothing to absorb skew or
derate once the two flops sit on different branches.

The tree is deep on such a link. In the bank the clock passes the root gate
and then one of 109 clock gates, each with its own subtree, and the tree
builder pads the other branches to meet the gated ones (110 delay buffers,
24 of them in series ahead of the ungated registers). The registers are
clocked between about 400 and 500 ps at SS (mean 408.8 ps on the tree
database, 387.6 ps on the final one, and 410.6 ps over the 2,351 port
registers in the ECO round's log). Two flops under different gates share
only the first levels below the root gate, so 100 to 120 ps of each clock
path is uncommon at FF on average, and 220 to 330 ps on the worst paths at
SS. At FF the derate on that part (11 ps on average) is the larger share of
a scan miss, and the built skew between gated branches (7.5 ps) the
smaller. At SS the built skew dominates (55 ps on average), because the
padded branches do not meet the gated ones closely.

The top clocks every bank pin early by the bank's insertion delay, and
pads its own registers to meet the banks' registers behind them (307 delay
buffers, register mean 823.0 ps at SS on the tree database, 828.8 ps over
the 619 port registers in the ECO round's log). Its missed paths at SS
share on average only the first 160 to 320 ps of the tree, so 500 to
700 ps of each clock path is uncommon, and the derate on that part alone
averages 51 to 67 ps, far more than the data path's delay. The port paths
get no CRPR at all, because their input delay counts from the register
nearest the mean, which shares only the root with the capture register.

At the bank's own ports, 1,434 of the 1,912 misses are ``upd0_grad`` bits
into the FIFO, and of the 622 functional misses 396 end on the SRAMs'
inputs (44 on each), whose clock comes from a twin of the nearest leaf.
At the top 468 of the 513 functional misses lie in ``u_ingress1``.

Changes that would remove it
----------------------------

* Chains re-stitched after the tree so that neighbours share a leaf
  buffer. This removes the uncommon path from nearly every shift link and
  needs no change to the tree. It was tried at the bank (below). The top's
  three core chains have the same structure.
* A shallower bank tree. Its depth is set by the gated branches, and the
  top mirrors every picosecond of the bank's insertion delay in its own
  padding, so at the top 5% of it is paid again on every path that
  diverges near the root. Fewer tree levels behind the clock gates, or
  clock gates placed at their sinks rather than at their enable logic,
  would shorten it. Neither was tried, and the gates' placement was not
  measured.
* The port paths count from the mean register, so they keep the whole
  uncommon tree whatever the chain order. They would shrink only with a
  shallower tree.

Trial: chains re-stitched by clock leaf
---------------------------------------

The bank's clock tree stage was run twice from the release's
``4_place.odb`` in scratch copies of the flow scripts, at two threads each
and four in all. The first run used the stage unchanged and gave exactly
the release's result. In the second, after the tree and the SRAM twins,
every chain kept its flops and was stitched again. Its flops were grouped
by the net at their clock pin, the groups ordered by the mean place of
their flops along the old chain, and each group kept its old order. The
repairs then ran as in the flow.

=================================  ==============  ==============
Figure                             Flow's order    By clock leaf
=================================  ==============  ==============
Links on one leaf (of 7,020)       1,160           6,034
Leaf groups per chain              n/a             212 to 295
Chain length, flop to flop         14,001 um       45,247 um
HPWL after legalization            235,708 um      261,836 um
Setup, tree built                  -47.7 ps        -63.6 ps
Hold, tree built (TNS)             -104.8 ps       -104.8 ps
                                   (-48,992 ps)    (-23,915 ps)
Endpoints in the hold repair       6,594           2,898
Hold buffers inserted              7,963           2,339
of which on scan paths             6,377           718
of which on port paths             902             902
of which on functional paths       684             719
Hold buffer area                   580.9 um2       170.9 um2
Cells, utilization                 55,634, 54.3%   50,014, 51.3%
Setup after repair                 +23.0 ps        +22.6 ps
Hold after repair                  +6.3 ps         +5.3 ps
=================================  ==============  ==============

Setup and hold are the stage's own reports. The missed scan endpoints
fell from 4,120 to 447 (400 of them at FF), all on the links between leaf
groups. The chains' wire more than tripled, because a leaf group's flops
lie in several bands of the old chain and each group is walked in its old
order. An order by nearest neighbour inside each group might recover much
of that wire, but it was not tried.

The change was tried only at the clock tree stage and was not brought into
the flow. Global and detailed routing, the ECO round, the scan check,
gate-level shift and sign-off were not run on it, and the chain order that
the scan check and the test patterns expect would change with it.

What was run
------------

Every figure above comes from OpenROAD sessions
(``openroad -exit -no_init -threads 2``) on the release databases named at
the top, each with ``report_checks -path_delay min -slack_max 40
-format full_clock_expanded`` over all endpoints and a walk of the hold
buffers and chains in the database, read again offline. Nothing was
written to the release build, and no check of the sign-off tool was run.
The top's trial was not run.
