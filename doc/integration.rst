Integration notes
=================

These notes are for the chip team that places ``ere`` on the compute die.
The block's behaviour at its ports is in *Interface of the reduce engine*;
its construction is in *Embedding-gradient reduce engine: specification*.

Placement on the die
--------------------

The block is a rectangle of about 1.6:1 with six bank partitions in two rows
of three and a horizontal spine between them. Ingress pins sit on the west
edge within the spine's height, so the block wants the tensor clusters to its
west. Egress pins sit on the east edge within the spine, facing the
die-to-die adapter, which is expected across the die (625 ps of the period
is left for that wire). APB, scan, clocks and resets come in on the south
edge.

The 25 x 25 um keep-out for the die's process and thermal monitor is inside
the block, on its horizontal midline, 40% of the width from the west edge. It
is blocked for placement and for routing on M1 to M7, so the monitor may use
those layers there. M8 and M9 straps of the block pass over it.

Signals route up to M7. M8 and M9 carry the block's power grid, with supply
straps on M7 over the banks as well, and the die's grid should meet it on M9, with bumps on each rail every 50 um. The static
drop allowance is 2% a rail inside the top level and 1% inside each bank,
with each SRAM counted at 1.2 mW.

Clocks and resets
-----------------

=============  =========  ===============================================
Port           Period     Notes
=============  =========  ===============================================
``core_clk``   1.25 ns    ingress, egress, banks
``apb_clk``    10 ns      APB; asynchronous to ``core_clk``
=============  =========  ===============================================

Each reset port (``core_rst_n``, ``apb_rst_n``, ``eg_rst_n``) is
synchronized inside the block on its own clock and takes effect two edges
after it changes. Each must be held low for at least two cycles of its clock.
The adapter must discard beats that it sees in the first two cycles after it
asserts ``eg_rst_n``, and must return a credit only for a beat it has taken.
A core reset alone keeps the egress credit count, so the adapter needs no
reset when only the core is reset.

Port budgets
------------

Budgets count from the mean clock arrival at the block's port registers.

============================  ======  ===========  ===========
Ports                         Mode    Input (ns)   Output (ns)
============================  ======  ===========  ===========
``in0_*``, ``in1_*``          func    0.5          0.5
``eg_*``                      func    0.625        0.625
``apb_*``                     func    4.0          4.0
every port                    shift   4.0          4.0
============================  ======  ===========  ===========

Drivers are taken as BUFx4 and loads as 4 fF. In ``func`` the test
controller must hold ``scan_en`` low and ``scan_in`` at a constant, and
``scan_out`` is not observed.

Test
----

Scan uses mux-D flops on both clocks. There are 4 + 4 x ``BANKS`` chains
(28 with six banks): chains 0 to 2 on ``core_clk`` and chain 3 on ``apb_clk``
at the top, then four a bank, all on ``core_clk``. Each chain shifts on the
rising edge with ``scan_en`` high at 100 MHz, and inverts, because the scan
flop has only an inverted output. The six reset-synchronizer flops are not in
any chain; in shift the reset ports act directly on the logic. Clock gates
open when ``scan_en`` is high.

Hand-off views
--------------

Both levels are signed off, and ``make`` builds every view from a clean
checkout. The top's views describe the whole block, banks included.

====================  ====================================  ==========================================
View                  Top                                   Bank
====================  ====================================  ==========================================
GDS                   ``build/ere/pnr/final.gds``           ``build/ere_bank/pnr/final.gds``
LEF abstract          ``build/ere/views/ere.lef``           ``build/ere_bank/views/ere_bank.lef``
Liberty, SS TT FF     ``build/ere/views/ere_*.lib``         ``build/ere_bank/views/ere_bank_*.lib``
Netlist               ``build/ere/pnr/final.v``             ``build/ere_bank/pnr/final.v``
SPEF                  ``build/ere/pnr/final.spef``          ``build/ere_bank/pnr/final.spef``
SDC                   ``constraints/ere_func.sdc``,         ``constraints/ere_bank_func.sdc``,
                      ``ere_shift.sdc``                     ``ere_bank_shift.sdc``
====================  ====================================  ==========================================

``make final-top`` gives the top's GDS, netlist and SPEF, and
``make abstract-top`` its LEF and Liberty. Each Liberty view is written in a
session with only its own corner loaded, from the functional SDC without
``set_driving_cell``, and carries no clock source latency, so the chip's
tree supplies it. Every input carries the 320 ps slew limit of the port
buffer that it enters. The SRAM's Liberty is typical-only, so every arc
through an SRAM is an estimate.
