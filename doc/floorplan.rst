Floorplan
=========

The engine is laid out at two levels. The bank ``ere_bank`` is placed and
routed once as a hard block with its nine SRAMs, and the top ``ere`` places
``BANKS`` copies of it in two rows around a horizontal spine that holds all
of the top's own logic. Data enters at the west end of the spine, is
broadcast along it to every bank, and leaves at the east end. The figures
below are those of the current netlists, with ``BANKS`` = 6.

The physical flow starts from the synthesized netlist of each level and runs
nine Tcl stages in ``openroad``, each of which saves a database:

=====  =============  ===========================================================
Stage  Database       Work
=====  =============  ===========================================================
1      1_floorplan    outline from the measured cell area, macros, pins, rows, taps
2      2_scan         flops swapped to their scan twins, clock gates on ``scan_en``
3      3_pdn          power grid, and at the top M8 straps over the spine's
                      rails
4      4_place        global placement, port buffers more than 50 um from their
                      pins moved back to them, scan stitching, repair,
                      legalization
5      5_cts          clock tree, SRAM clock pins on leaf twins, setup and hold
                      repair with an 8 ps hold margin, at the top with the
                      hold of the ingress inputs and ``eg_credit`` repaired
                      40 ps early (48 ps in all)
6      6_groute       global route, repair against its parasitics (slew 20% under
                      its limit, since extraction reads long nets higher), at
                      the top with the inputs' hold repaired as at stage 5
7      7_droute       fill and decap, then detailed route
8      8_eco          chain input buffers, shift hold of the reset ports, at
                      the top a hold margin of 12 ps with the core inputs'
                      hold kept at 48 ps in all and their setup repaired
                      40 ps late, and the APB inputs' hold repaired to 48 ps
                      as well (``flow/ere/eco.sdc``), port registers moved
                      nearer the mean clock
                      arrival, far registers on a leaf buffer of their own,
                      slew (with ``scan_en`` free, and drivers above 90% of
                      the limit sized up), setup and hold repair on extracted
                      parasitics, hold to 18 ps behind a hardened block's
                      outputs, setup and hold repair once more, legalization
                      with every unchanged cell locked, then every signal net
                      routed again
9      final          hand-off DEF, netlist and SPEF, then the GDS from KLayout
=====  =============  ===========================================================

The reroute at the end of stage 8 moves every wire, those of the input
ports too, and in the build at 4c9c53a it took 16 ps of hold from
``apb_pwdata[25]``. An input whose hold rests on the 12 ps margin alone can
therefore miss after it, so the top's core and APB inputs are repaired to
48 ps. The chain and reset inputs at the top, and every input of the bank,
still rest on the margin alone (see the README's known weaknesses).

The stages are shared by both levels, and ``flow/ere_bank/`` and ``flow/ere/``
hold what differs: outline, macro and pin placement, grid, placement and
clock tree settings. ``make place-bank`` and ``make place-top`` run the first
four, ``make final-bank`` and ``make final-top`` the rest, and
``make check-floorplan`` holds the placed databases to the targets below.

Bank
----

Outline
~~~~~~~

The bank's area comes from its synthesized netlist. Scan adds the difference
between each flop and its ``SDFHx`` twin, and we allow 12% more for the clock
tree, hold buffers and repair, which is the middle of what such blocks grew
on ASAP7. At 54% utilization (cells and taps over the core less the SRAMs)
the synthesis gives (floorplan log of the clean build of commit fb87bdb):

================================  ===============
Figure                            Value
================================  ===============
Cells, synthesized                47,703
Cell area, synthesized            5,999 um2
Flops                             7,024
Area added by scan                512 um2
Expected final cell area          7,293 um2
Core area less SRAMs at 54%       13,505 um2
Nine SRAMs                        3,376 um2
Core area                         16,881 um2
================================  ===============

The nine SRAMs stand in one row along the south edge of the core. With a 5 um
pin channel for each facing pair and one for the key SRAM, the row needs
107.1 um. The height then follows from the area, and the top's outline from
three columns of banks with 11.52 um channels around a spine of about 60 um.
A bank as narrow as its SRAM row would be 164 um high and give the top a
ratio of 0.89, so the width is raised on the 1.728 um grid until the top
reaches 1.6:1. The result is a bank of 150.336 x 114.480 um (17,210 um2),
whose core leaves 0.54 um at the north and south edges so that the outer
rails stay inside the die.

The outline was frozen with the RTL. The specification's limits for the bank
hold its die to at most 17,400 um2, and each sign-off run judges that as a
goal (``die_area_um2``), so a netlist that grows the bank shows there first.

The cell area came out more than a third above the 5,450 um2 of the plan,
and six banks in three columns need a wider bank than eight in four, so the
bank is no longer close to the planned 112 x 121 um. The SRAM row keeps its
5 um channels, and the 43 um that it leaves go to two columns of logic,
22.4 um wide, at its west and east ends. These columns are wider than 14 um,
so their rows get taps like any other.

The width is kept on a 1.728 um grid, a common multiple of the placement site
and of the M3, M5 and M7 track pitches, so that a bank placed on that grid at
the top keeps its pins on the top's tracks. The height is kept on a 2.16 um
grid.

SRAM row
~~~~~~~~

From west to east the SRAMs are lanes 0 to 3, the key SRAM and lanes 4 to 7.
They form facing pairs: the western SRAM of a pair is mirrored (``MY``) with
its pins east, the eastern one is ``R0`` with its pins west, and the pair
shares a channel. The key SRAM is ``R0`` with a channel of its own on its
west side. Backs of neighbouring pairs abut.

=========  ===========  ===========
Position   SRAM         Orientation
=========  ===========  ===========
1          lane 0       MY
2          lane 1       R0
3          lane 2       MY
4          lane 3       R0
5          key          R0
6          lane 4       MY
7          lane 5       R0
8          lane 6       MY
9          lane 7       R0
=========  ===========  ===========

Each SRAM stands 36 nm above the core's lower edge, where ``place_macro``
puts it on the M4 track grid. Its pins are M4 squares one track wide, so on
the grid each pin is met end-on by a track wire. On the core's edge every
pin was half covered by the nearest track, and the detailed router failed at
them (run record *Bank to GDS*).

Each channel carries the SRAM pins' wiring on M3 to M5 and holds no rows.
The hold buffers that the SRAM inputs need after the clock tree stand in the
rows above the SRAMs. Rows are cut 0.3 um beside and 1.08 um above the
SRAMs, and only rows of 6 um or more are kept.

The lanes, the input FIFO and the eviction buffer are not fenced. The placer
puts the FIFO and the eviction buffer along the north edge with the pins,
the check-bit logic and the bank's own control over the key SRAM, and the
lanes beside and above the outer SRAM pairs. Lanes 0, 3, 5 and 7 sit mostly
in the end columns, beside their SRAMs rather than above them.

Pins
~~~~

Every signal pin lies on the north edge on M5, which faces the spine at the
top, two tracks apart. Lane ``i``'s gradient bits of both update buses and its
sum bits of the eviction bus sit over its SRAM. Keys, buckets, valids,
control, clock, reset and scan sit over the key SRAM. The groups are spread
along the edge so that none overlaps.

Power grid
~~~~~~~~~~

=======  ===========  ==========  ============================================
Layer    Width        Pitch       Use
=======  ===========  ==========  ============================================
M1, M2   0.018 um     0.54 um     rails
M5       0.12 um      4.32 um     straps
M5       0.12 um      2.16 um     three pairs across each SRAM's M4 supply pins
M6       0.288 um     5.4 um      straps, also the supply pins for the top
=======  ===========  ==========  ============================================

The SRAM pairs are centred on the macro, so that 2.15 um of M5 stays free
over the pin edge in either orientation. The bank routes signals on M2 to
M6 and keeps M7 and above for the top.

Clock tree
~~~~~~~~~~

``core_clk`` enters at the north edge and passes the root gate
``u_root_gate``, which stops a disabled bank. Behind it stand about a
hundred clock gates that synthesis inferred, one for each enable: FIFO
entries, pipeline stage registers and check-bit blocks. The tree builder
(``clock_tree_synthesis`` with sink clustering, BUFx4 to BUFx12 of the first
flavour) builds a tree behind each gate first and then pads the branch of the
plain registers on the root net with delay buffers until it meets the gated
branches. Clock wires are estimated on M5 (19 ohm per um), not with the
platform's 51 ohm per um.

The SRAMs' clock pins are taken off the net before the build and put back on
twins of the nearest register leaf afterwards. Each twin is a copy of the
leaf buffer on the leaf's input net, placed at the SRAM's clock pin, so that
the SRAM is clocked at the leaf's latency while the leaf keeps its own flops'
load. The flops' latencies at SS lie between 400 and 500 ps. After the tree,
the constraints are read again with ``::clock_tree_built`` set, so that the
port budgets count from the registers' mean arrival, and setup and then hold
are repaired at both corners with a hold margin of 8 ps.

The plain registers ahead of the root gate are only ``bank_enable`` and
``bank_reset_n``, since the gate itself needs them. The tree builder pads
their branch with a chain of about a hundred delay buffers, and it
overshoots by about 75 ps at SS, more than the 62.5 ps that a port register
may stand from the port registers' mean. The ECO round therefore moves every
port register that lies more than 50 ps from that mean up its own branch,
through buffers alone, to the net whose arrival lies nearest the mean, and
removes the tree buffers that are left with no load. The port registers are
those on the ports' timed paths in the functional mode, as sign-off counts
them, so the top's reset ports, whose paths into the logic pass only the
synchronizers' shift bypass, are left out. The arrivals are read once,
before any move, and every register moved adds load to its new net, so at
most four registers join one net, the latest first. Without that cap the
top's ECO round once moved 58 ingress input registers onto the output of
their clock gate, and they then arrived up to 81 ps from the mean.

Scan
~~~~

Every flop is swapped to the ``SDFHx`` scan flop of its drive and flavour,
which has the pins of the ``DFFHQN`` flop that synthesis maps to, ``SE`` and
``SI`` besides, and like it only ``QN``. Every stage of a chain therefore
inverts, and a chain of an odd number of flops inverts end to end. Every
clock gate's ``SE`` is on ``scan_en``. After global placement the flops are
stitched into four chains of equal length: the bank is cut into four
vertical strips with the same number of flops, and each chain runs down the
west half of its strip and back up the east half, so that it starts and
ends near ``scan_in`` and ``scan_out`` on the north edge. ``scan_out`` is tied
low in the RTL, and the chain's last ``QN`` takes over the input of the
port's buffer when it is stitched.

Abstract
~~~~~~~~

The top reads an abstract of the routed bank from ``build/ere_bank/views/``
(``make abstract-bank``), written from the final database with its
extracted parasitics. The LEF comes from
``write_abstract_lef -bloat_occupied_layers``, so M1 to M6 are blocked over
the whole bank and only the pins and the M6 supply pins are open. The timing
models for SS, TT and FF are each written in a session with that corner alone,
since with several corners loaded every model gets the slow clock-to-output.
They are written from a copy of the bank's SDC without ``set_driving_cell``,
which ``write_timing_model`` would otherwise count into every arc.
``write_timing_model`` gives the inputs no slew limit, so the script adds
the 320 ps of the port buffer that every bank input enters. Without it the
top's repair left the broadcast wires alone, and 711 bank inputs of the
routed top stood between 321 and 775 ps.

Top
---

Outline
~~~~~~~

The spine's height comes from the tracks that the buses need where they pass
the 25 x 25 um keep-out. From the netlist we count the broadcast nets once
(both update buses and their order bit), each bit of the eviction bus once,
and each bank's valids, grant, row pulse and credit once a bank, 667
signals in all. They run on M4 and M6, which give 36.5 tracks per um of
height, and we plan to fill 55% of them, so each band beside the keep-out is
16.6 um and the spine is 25 + 2 x 16.6 um, rounded up to 58.32 um.

================================  =====================================
Figure                            Value
================================  =====================================
Bank                              150.336 x 114.480 um
Channel between banks             11.52 um
Spine                             58.32 um
Width                             3 x 150.336 + 2 x 11.52, to 475.200 um
Height                            2 x 114.480 + 58.32 = 287.280 um
Ratio                             1.65
Area                              136,515 um2
================================  =====================================

The channel is the widest multiple of 0.576 um below 12 um, so that every
bank stays on the M5 and M7 track grids. The width is rounded up to the
1.728 um grid, which leaves a strip of 1.15 um east of the last column. The
channels and that strip hold no rows, since rows under 14 um would get no
tap, and the channels carry the south pins' wiring to the spine. The top's
own logic fills about 12% of the spine.

As for the bank, the specification's limits hold the top's die to at most
138,000 um2 from RTL freeze on, as a sign-off goal on ``die_area_um2``.

Banks and keep-out
~~~~~~~~~~~~~~~~~~

Banks ``gen_bank[0]`` to ``[2]`` form the south row from west to east in
``R0``, with their pins north, and ``gen_bank[3]`` to ``[5]`` form the north
row in the same columns, mirrored (``MX``) so that their pins face south.
Bank ``b`` and bank ``b + BANKS/2`` share a column, so both rows tap the
buses at the same places.

The keep-out for the process and thermal monitor is centred on the
horizontal midline at 40% of the width, inside the spine under the second
column. It has a placement blockage and routing blockages on M1 to M7, and
the spine's rows end at its edges. The M8 and M9 straps pass over it.

Pins
~~~~

========================================  ======  ============================
Pins                                      Edge    Place
========================================  ======  ============================
``in0_*``, ``in1_*``                      west    centred on the spine, M4
``eg_*``, with ``eg_rst_n``               east    centred on the spine, M4
APB, clocks, ``core_rst_n``, ``scan_en``   south   middle channel, M5, then M7
chains 0 to 3 of the top                  south   middle channel
chains of a bank                          south   channel beside its column
========================================  ======  ============================

Channel ``c`` lies east of bank column ``c``. A bank's chains use the channel
beside its column on the side of the nearer die edge, and the middle channel
is channel ``(columns - 1) / 2``, rounded down. With three columns, the
chains of banks in columns 0 and 1 use channel 0, and everything else on the
south edge uses channel 1, where M5 fills first and M7 takes the rest. Pins
are two tracks apart and in bus order.

Power grid
~~~~~~~~~~

=======  ==========  ================  ==========================================
Layer    Width       Pitch a net       Use
=======  ==========  ================  ==========================================
M1, M2   0.018 um    0.54 um           rails in the spine
M7       0.544 um    6.25 um, paired   over the banks, between the M9 straps
M8       1.5 um      5.4 um            over the banks, two straps in each gap
M8       0.16 um     0.54 um           over every rail of the spine
M9       2.0 um      12.5 um           over the whole die, supply pins
=======  ==========  ================  ==========================================

The rails reach M9 through via stacks of two cut columns, which leave M3
open beside them. Without M8 in the spine, the current of its west end
reaches the first VSS bump column, 45 um to the east, only through the M9
straps and the banks' M8. Each rail of the spine therefore gets an M8 strap
of its own net, 0.16 um wide and the die's width long, which takes in the
M8 landings of that rail's stacks. A wider strap would stand in the way of
the other rail's stacks, 0.27 um away. pdngen stops (PDN-0179) when it
meets M8 in the spine, in its grid or already drawn, so a stage of its own
draws these straps on the finished grid. Over the banks the M8 straps sit in the
gaps between the banks' M6 supply pin pairs (a VSS and a VDD pin 0.288 um
high, every 5.4 um), one of each rail in every gap, so that no M8 strap
stands in the way of a stack from an M6 pin, mirrored for the north row.

The bank's M6 pins are thin, so current along them drops about 1.3 mV a
micron for each milliamp. Each pin therefore gets a way up every few
microns. Stacks to M9 stand at every crossing with an M9 strap of the same
rail, with six columns of cuts, since a wider M7 landing breaks the deck's
640 nm limit on M7 width (M7.W.2). Two M7 straps of each rail lie between
the M9 straps and take the pins up through M7 to M8. Along any pin, the next
way up of the same rail is then at most 4.5 um away. Global route used
1.7% of M7's capacity at the top, so the straps cost its signals little.
The via arrays from M6 up use a cut pitch of 0.114 um, since pdngen's own
spacing breaks the deck's rules on V6 and V8.

The top is fed from bumps, one for each rail every 50 um. An M9 strap of
each rail lies every 12.5 um, so every fourth strap of a rail carries a bump.
The run record *Top power grid* gives the drop of each step of this design.

Scan
~~~~

The top has four chains of its own: chains 0 to 2 on ``core_clk`` and chain 3
on ``apb_clk``, so none crosses a clock domain. The six flops of the three
reset synchronizers stay out of the chains. The two flops of a level
synchronizer are stitched one after the other, so that the first stage
feeds nothing but the second and no chain ends on a first stage. The chains
from 4 on pass straight through to the banks' own chains, four a bank.
