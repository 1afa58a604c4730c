Integration notes
=================

These notes are for the chip team that places ``ere`` on the compute die.
The block's behaviour at its ports is described in *Interface of the reduce
engine*, and its construction in *Embedding-gradient reduce engine:
specification*. Every measured figure comes from the sign-off run of the
build of commit f1e0970 (release 1.0), and the text under each table names
the step or database of that run that it was read from.

Placement on the die
--------------------

The block is a rectangle of about 1.6:1 with six bank partitions in two rows
of three and a horizontal spine between them. Ingress pins sit on the west
edge within the spine's height, so the block wants the tensor clusters to its
west. Egress pins sit on the east edge within the spine, facing the
die-to-die adapter, which is expected across the die (625 ps of the period
is left for that wire). APB, scan, clocks and resets come in on the south
edge. Signals route up to M7. M8 and M9 carry the block's power grid, with
supply straps on M7 over the banks as well.

Keep-out
~~~~~~~~

The 25 x 25 um keep-out for the die's process and thermal monitor lies in the
spine, on the block's horizontal midline and centred at 40% of the width.
Inside it the block has a placement blockage and routing blockages on M1 to
M7, so the monitor may use M1 to M7 there. The block's spine straps on M8 and
its M9 straps pass over it and take those two layers.

==================================  ==========================================
Item                                In the signed-off outline
==================================  ==========================================
Outline                             470.016 x 287.28 um
Keep-out, lower left                (175.506, 131.14) um
Keep-out, upper right               (200.506, 156.14) um
Blocked for the block               placement, and routing on M1 to M7
Block shapes inside, M1 to M7       none (no cell, wire or supply)
Supply straps over it, M8           46 VDD and 47 VSS, 0.16 um wide, one over
                                    every spine rail
Supply straps over it, M9           2 VDD and 2 VSS, 2 um wide
==================================  ==========================================

The outline comes from ``signoff run signoff/ere.toml`` and the rest from the
top's final database of the same run. No route out of the keep-out is
reserved, since M1 to M7 around it belong to the block and M8 and M9 above it
carry its straps. The LEF abstract obstructs every layer over the whole
outline except inside the keep-out, where M1 to M7 and the implant layers are
left open, so the die's tools can place the monitor there. M8 and M9 stay
obstructed over it.

Clocks
------

=============  =========  ===============================================
Port           Period     Notes
=============  =========  ===============================================
``core_clk``   1.25 ns    ingress, egress, banks
``apb_clk``    10 ns      APB, asynchronous to ``core_clk``
=============  =========  ===============================================

Each clock has its own tree inside the block, and the registers see the
clock well after it reaches the pin. The port budgets count from the mean
arrival below. The chip's tree should therefore take each clock pin as a sink
with that insertion delay, which clocks the block's port registers together
with the chip's own flops.

=============  ======  =================  ========================
Clock          Corner  Mean arrival (ps)  Port registers within
=============  ======  =================  ========================
``core_clk``   SS      806.0              54.2 ps (619 registers)
``core_clk``   TT      607.0              38.1 ps
``core_clk``   FF      496.9              29.5 ps
``apb_clk``    SS      202.6              7.6 ps (83 registers)
``apb_clk``    TT      152.7              6.3 ps
``apb_clk``    FF      126.6              5.7 ps
=============  ======  =================  ========================

These come from ``signoff run signoff/ere.toml`` in mode ``func``, with the
banks timed by their views. The mean is taken over the top's own registers
of the clock (bank registers are not counted), and the last column gives how
far the farthest port register lies from it.

The top's Liberty views are written by ``write_timing_model`` with propagated
clocks and zero source latency. The model folds the block's clock network
into every arc, so each clock-to-output and setup time already holds the
insertion delay. At SS, for example, ``eg_sum`` changes 897.9 to 1038.9 ps
after the ``core_clk`` pin at the lightest load, and ``in0_valid`` has a
setup time of -329.7 ps. The views carry no clock latency attribute. Each
clock pin has ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, which
give a range rather than the mean that the budgets use. Note that the range is not the
registers' own (sign-off places the top's ``core_clk`` registers between
751.7 and 919.0 ps at SS).

=============  ================  ================  ================
Clock          SS (ps)           TT (ps)           FF (ps)
=============  ================  ================  ================
``core_clk``   262.7 to 906.0    212.7 to 693.4    184.4 to 573.3
``apb_clk``    167.5 to 192.9    131.3 to 150.1    111.2 to 126.9
=============  ================  ================  ================

These are the rise values of the views that ``make abstract-top`` wrote from
the final database of the sign-off run. Timing the block from the views needs
only the clock's arrival at its pin. A tree that balances on the two
attributes aims at a different point from the budgets, and the mean arrival
of the first table should be given to it instead.

The banks sit inside the block and are timed there through their own views,
written the same way. The top's tree aims to clock their registers at its
own mean arrival, and flat timing of both levels passed in the same run
(``make check-flat``). They need nothing from the chip. From its own clock
pin a bank's
mean arrival is 428.0 ps at SS, 310.6 ps at TT and 245.6 ps at FF, with its
port registers within 58.2 ps at SS (``signoff run signoff/ere_bank.toml``),
and its views from the same run give 355.9 to 474.1 ps as the clock tree
paths at SS.

Resets
------

Each reset port (``core_rst_n``, ``apb_rst_n``, ``eg_rst_n``) is
synchronized inside the block on its own clock and takes effect two edges
after it changes, or three if it changes inside the first flop's resolution
time. ``core_rst_n`` must be held low for at least 18 ``core_clk`` cycles,
and ``apb_rst_n`` and ``eg_rst_n`` for at least two cycles of their clocks.
The core reset's minimum covers the two ``apb_clk`` cycles in which the APB
side can still take a core-side answer, as *Interface of the reduce engine*,
section Resets, explains.
The ports are asynchronous and need no timing from the chip. Inside the
block each one reaches only its own synchronizer, within 1.25 ns.

A reset of one domain alone does the following at the ports. Closing starts
at the second edge of the reset's clock after the port falls, and ends at the
second edge after it rises unless the table says otherwise.

==============  ===============================  ===============================  ===============================
Reset           Closed                           For how long                     Kept and lost
==============  ===============================  ===============================  ===============================
``core_rst_n``  ``in0_ready`` and ``in1_ready``  Ingress reopens only once every  The egress credit count is kept
                low, ``eg_valid`` low, APB       enabled bank has initialized,    and still counts ``eg_credit``,
                accesses to core-side registers  about 260 cycles after the       and so are the APB-side
                end with ``apb_pslverr``         reset ends. An access whose      registers. Sums and updates in
                                                 setup phase falls within four    flight are lost, and core-side
                                                 ``apb_clk`` cycles after the     registers return to their reset
                                                 port rises can still end with    values
                                                 ``apb_pslverr``
``apb_rst_n``   ``apb_pready`` low, an access    Until the second ``apb_clk``     The core keeps running,
                in flight is abandoned           edge after the port rises        core-side registers keep their
                                                                                  values, and ``apb_irq`` keeps
                                                                                  following the core
``eg_rst_n``    ``eg_valid`` low, after beats    Until the second or third edge   Rows wait in the staging queue
                at up to three edges             after the port rises. The        or the egress register, and none
                                                 credit count holds               is lost or sent twice. Credits
                                                 ``EGRESS_CREDITS`` (16)          returned during the reset are
                                                 meanwhile and goes on from       lost
                                                 there
==============  ===============================  ===============================  ===============================

``apb_rst_n`` must be the APB bus reset, which also resets the master. The
adapter must take every beat that ``eg_valid`` shows, also at the first three
edges after it asserts ``eg_rst_n``, and none is sent again. From the
assertion it returns credits only for beats that come after the link reset
has ended, and at the release it needs room for 16 beats besides those of the
first three edges that it still holds. A core reset alone keeps the egress
credit count, so the adapter needs no reset when only the core is reset. The
full rule is in *Interface of the reduce engine*, section Link reset.

Port budgets
------------

============================  ======  ============  ============
Ports                         Mode    Input (ns)    Output (ns)
============================  ======  ============  ============
``in0_*``, ``in1_*``          func    0.5           0.5
``eg_*`` but ``eg_rst_n``     func    0.625         0.625
``apb_*`` but ``apb_rst_n``   func    4.0           4.0
reset ports                   func    asynchronous  none
``scan_en``, ``scan_in``      func    held low      none
``scan_out``                  func    none          not observed
every port                    shift   4.0           4.0
============================  ======  ============  ============

Each budget is the time that the chip may take outside the block, counted
from the rising edge of the port's own clock. In ``shift`` chain 3, the APB
ports and ``apb_rst_n`` belong to ``apb_clk``, and every other port to
``core_clk``. Minimum delays are 0 in every mode. Budgets count from the mean
clock arrival at the block's registers, which is 806.0 ps after the
``core_clk`` pin and 202.6 ps after the ``apb_clk`` pin at SS
(``signoff run signoff/ere.toml``). The port registers lie within 54.2 ps
(``core_clk``) and 7.6 ps (``apb_clk``) of it. Drivers are taken as BUFx4
and loads as 4 fF.

Power and supply
----------------

Power is analysed at TT in ``func`` on the sustained workload
(``test=workload``, a 9520 ns window). The activity comes from a simulation
without cell delays and leaves out glitch power. The groups are those that
``signoff run`` prints, in mW.

==========================  ================  ================
Group                       ``ere``           ``ere_bank``
==========================  ================  ================
``power_mw``                250.388           39.572
``internal_power_mw``       6.734             24.300
``switching_power_mw``      6.190             3.265
``leakage_power_mw``        0.034             1.206
``clock_power_mw``          4.099             2.327
``sequential_power_mw``     2.280             1.874
``combinational_power_mw``  6.578             3.775
``macro_power_mw``          237.430           31.596
``pad_power_mw``            0.000             0.000
==========================  ================  ================

The top comes from ``signoff run signoff/ere.toml`` and the bank from
``signoff run signoff/ere_bank.toml``. Every figure that includes the SRAMs
is an estimate. The clock, sequential, combinational and macro groups add up
to the total. The internal, switching and leakage split covers only what
Liberty gives. At the top that is the top's own cells (12.96 mW), and the
macro group is the six banks at the 39.572 mW of the bank's own run. In a
bank the split holds the SRAMs' Liberty power but not the 1.2 mW that the
sign-off configuration adds to each SRAM (``power.macro_mw``). It therefore
sums to 28.771 mW.

=================================  ==============  ==============
SRAM power in one bank (estimate)  Nine SRAMs      Each SRAM
=================================  ==============  ==============
Liberty, internal                  19.436 mW       2.160 mW
Liberty, switching                 0.200 mW        0.022 mW
Liberty, leakage                   1.160 mW        0.129 mW
Added by ``power.macro_mw``        10.800 mW       1.200 mW
Macro group                        31.596 mW       3.511 mW
=================================  ==============  ==============

The table sums the nine SRAM instances of the bank's power analysis
(``signoff run signoff/ere_bank.toml``). The block's leakage at TT is
0.034 + 6 x 1.206 = 7.27 mW, and 6.96 mW of it is the SRAMs' Liberty
leakage.

Static drop
~~~~~~~~~~~

The static drop allowance is 3% of the 0.7 V supply on each rail, shared as
1% inside each bank and 2% at the top, since the two drops add.

==============  ======  ================  ================  ================================
Level           Share   VDD               VSS               Fed at
==============  ======  ================  ================  ================================
``ere_bank``    1%      0.40% (2.78 mV)   0.41% (2.88 mV)   its 63 M6 pin shapes a rail
``ere``         2%      1.35% (9.46 mV)   1.58% (11.1 mV)   162 VDD and 135 VSS bump points
==============  ======  ================  ================  ================================

The rows come from ``signoff run signoff/ere_bank.toml`` and
``signoff run signoff/ere.toml``. The two levels together come to at most
1.75% on VDD and 1.99% on VSS. The top's worst points lie at a clock buffer
of ``u_core_regs`` for VDD and in ``gen_bank[0]`` for VSS. Both analyses draw
the same power as the power analysis (each SRAM at 3.5 mW, each bank at
39.572 mW) and are
estimates. The supply is ideal at the feed points, and any drop above them
in the bumps, the package or the die's grid is not included.

The die's grid should meet the block on M9, where the top is fed at the
package's bump sites. Each rail has a bump every 50 um in x and y, and the
two rails are offset by 25 um. Under each 16 um pad the rail's M9 strap gets
three feed points, 6 um apart. The M9 straps are 2 um wide with one of each
rail every 12.5 um, which puts a strap of the rail under every bump.

======  ======  ===========  ===============  =========
Rail    Bumps   Feed points  First bump (um)  Pitch
======  ======  ===========  ===============  =========
VDD     54      162          (25, 25)         50 um
VSS     45      135          (50, 50)         50 um
======  ======  ===========  ===============  =========

The points are those of ``signoff/ere_bumps.toml``, which the flow writes
from the final database of the same run. The die's bumps must sit at these
sites, or the top's drop has to be analysed again.

Test
----

Scan uses mux-D flops on both clocks. There are 4 + 4 x ``BANKS`` chains
(28 with six banks), each shifting on the rising edge of its clock at
100 MHz. The scan flop has only an inverted output, so a chain inverts when
it holds an odd number of flops.

==================  ============  ============  ===============  ==============
Chains              Level         Clock         Flops a chain    Polarity
==================  ============  ============  ===============  ==============
0                   top           ``core_clk``  1579             inverting
1                   top           ``core_clk``  1580             non-inverting
2                   top           ``core_clk``  1579             inverting
3                   top           ``apb_clk``   91               inverting
4 + 4b to 7 + 4b    bank b        ``core_clk``  1756             non-inverting
==================  ============  ============  ===============  ==============

The lengths and polarities come from ``make check-scan`` on the final
netlists of the sign-off run, which shifted every chain. The top holds 4829
scan flops and each bank 7024, all of them in chains. The six
reset-synchronizer flops are in no chain. A full load takes 1756 shift
cycles.

=====================  ===================================  ============================================
Pin                    ``func``                             ``shift``
=====================  ===================================  ============================================
``scan_en``            held low                             held high for the whole shift
``scan_in[27:0]``      held low                             chain data, 4 ns budget on the chain's clock
``scan_out[27:0]``     not observed                         chain data, 4 ns budget on the chain's clock
``core_clk``           1.25 ns                              10 ns
``apb_clk``            10 ns                                10 ns
reset ports            through their synchronizers          act directly on the logic, 4 ns budget
=====================  ===================================  ============================================

With ``scan_en`` high every clock gate is open and the reset synchronizers
are bypassed. Only ``func`` and ``shift`` are signed off. A capture cycle
has ``scan_en`` low, which is the state of ``func``.

Estimates
---------

The SRAM (``fakeram7_256x34``) has a Liberty view at TT only (0.7 V, 25 C),
so these figures rest on it and are estimates:

* timing through the SRAMs inside each bank at SS and FF, which uses the
  typical view with a 10% derate,
* the SRAMs' power, and with it the power of a bank, of the top and the
  block's leakage,
* both static drops, which draw that power.

The view charges 1.345 pJ on each clock edge of an SRAM, accessed or not,
which makes up 2.15 mW of each SRAM's 2.16 mW of internal power at 800 MHz.

Hand-off views
--------------

``make handoff`` gathers every view of both levels into ``build/handoff``
from the final databases, once both sign-off runs have finished, and lists
each file with its size, SHA-256 and commit in ``build/handoff/MANIFEST.txt``.
``make signoff`` runs it as its last step. The views are built and never
committed. The top's views describe the whole block, banks included.

=======================  ================================  ====================================
View                     ``ere/``                          ``ere_bank/``
=======================  ================================  ====================================
GDS                      ``gds/ere.gds``                   ``gds/ere_bank.gds``
LEF abstract             ``lef/ere.lef``                   ``lef/ere_bank.lef``
Liberty, SS TT FF        ``lib/ere_{slow,typical,fast}``   ``lib/ere_bank_{slow,typical,fast}``
Netlist                  ``netlist/ere.v``                 ``netlist/ere_bank.v``
SPEF                     ``spef/ere.spef``                 ``spef/ere_bank.spef``
SDC, ``func``            ``sdc/ere_func.sdc``              ``sdc/ere_bank_func.sdc``
SDC, ``shift``           ``sdc/ere_shift.sdc``             ``sdc/ere_bank_shift.sdc``
Sign-off configuration   ``signoff/ere.toml``,             ``signoff/ere_bank.toml``,
                         ``ere.limits.toml``,              ``ere_bank.limits.toml``
                         ``ere_bumps.toml``
=======================  ================================  ====================================

``cells/`` holds the approved cell list (``approved.txt``), every cell of the
kit's RVT, LVT and SLVT libraries with its verdict and the rule that removed
it (``cells.tsv``), and the script that derives both (``cell_list.py``). The
list is also committed as ``flow/cells/approved.txt``, and both sign-off
configurations hold that copy to the one just built, so a changed kit or
script shows at sign-off.

Each Liberty view is written in a session with only its own corner loaded,
from the functional SDC without ``set_driving_cell``, and carries no clock
source latency, so the chip's tree supplies it (see Clocks). Every input
carries the 320 ps slew limit of the port buffer that it enters. The SRAM's
Liberty is typical-only, so every arc through an SRAM is an estimate. The
SPEF is the extraction that each level's sign-off run timed. The kit's
extraction rules have one corner, so SS, TT and FF were all timed with the
same parasitics.

Each ``func`` and ``shift`` file sources the others beside it
(``ere_common.sdc``, and at the top ``ere_crossings.sdc`` and
``ere_chains.sdc``), from its own folder or from ``$ERE_CONSTRAINTS``. The
port budgets use ``at_mean_arrival`` from the sign-off command's
``sdc.tcl``, which ``ere_common.sdc`` sources. A chip flow without it must
replace those lines with input and output delays counted from the mean
arrival given in Clocks.
