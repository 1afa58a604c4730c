Timing constraints
==================

The engine is timed in two modes at each level. In ``func`` the core runs at
1.25 ns and the APB port at 10 ns, with the scan ports held. In ``shift`` the
tester clocks both domains at 10 ns and every port carries the APB port's
budget. The constraints live in ``constraints/``, one file for each level and
mode, and the parts that every file shares are sourced from there:

================  ======================  ======================
Level             ``func``                ``shift``
================  ======================  ======================
``ere``           ``ere_func.sdc``        ``ere_shift.sdc``
``ere_bank``      ``ere_bank_func.sdc``   ``ere_bank_shift.sdc``
================  ======================  ======================

``ere_common.sdc`` holds the margins and port conditions,
``ere_crossings.sdc`` the bounds between ``core_clk`` and ``apb_clk``, and
``ere_chains.sdc`` the clock of each top-level scan chain. Times
are in ps and capacitance in fF, the units of the kit's Liberty files. A flow
that reads a copy of a mode file from elsewhere names the folder of the shared
files in ``ERE_CONSTRAINTS``.

The flow repairs some inputs against an earlier arrival than these files
give, so that the last reroute cannot take their hold below zero. The
procedure ``early_input_hold`` of ``flow/scripts/common.tcl`` repairs the
top's core inputs to 48 ps in all (40 ps early with the 8 ps margin of the
clock tree and global route stages, 36 ps early with the ECO round's 12 ps).
In the ECO round the top's APB inputs get the same 36 ps from
``flow/ere/eco.sdc``, which reads ``ere_func.sdc`` and adds that one command.
Sign-off and the views read the files above as they stand.

Margins and port conditions
---------------------------

Every clock gets 35 ps of setup and 10 ps of hold uncertainty, and every cell
and net a derate of 5% early and late. ``fakeram7_256x34`` has a typical view
only, so its cells take 10% instead. Every input is driven by
``BUFx4_ASAP7_75t_R`` and every output drives 4 fF. Port delays count from the
mean clock arrival at the registers, through ``at_mean_arrival`` of the
sign-off package, so the same file serves before and after the clock tree. No
minimum port delay is given in the specification, so every ``-min`` is 0.

Top level in ``func``
---------------------

================================  ==========  ============  ============
Ports                             Clock       Input         Output
================================  ==========  ============  ============
``in0_*``, ``in1_*``              core_clk    0 to 500      0 to 500
``eg_*`` but ``eg_rst_n``         core_clk    0 to 625      0 to 625
``apb_*`` but ``apb_rst_n``       apb_clk     0 to 4000     0 to 4000
``core_rst_n``, ``eg_rst_n``      core_clk    0             none
``apb_rst_n``                     apb_clk     0             none
``scan_en``, ``scan_in``          none        held at 0     none
``scan_out``                      both        none          not observed
================================  ==========  ============  ============

The reset ports are asynchronous. Each enters only its own ``ere_reset_sync``,
so we give it an input delay of 0 and bound its path to the first flop with
``set_max_delay -ignore_clock_latency 1250`` and ``set_false_path -hold``. The
synchronizer's output is an ordinary register of its domain and needs nothing
more.

Top level in ``shift``
----------------------

Both clocks are created at 10 ns under their functional names, and
``scan_en`` is held at 1 for the whole shift. Every other port takes 0 to
4000 ps against the clock of its domain. Chain 3 belongs to ``apb_clk``,
together with the APB ports and ``apb_rst_n``. All other chains, ingress,
egress, ``core_rst_n`` and ``eg_rst_n`` belong to ``core_clk``. With
``scan_en`` high the reset synchronizers are bypassed, so the reset ports are
timed like any other input here. The APB side's copy of the core reset is
taken from the core synchronizer's second flop, ahead of the bypass, so it
crosses to ``apb_clk`` from a register under the 1250 ps bound as in
``func``.

Exceptions
----------

====================================  =======  =================================================
Exception                             Mode     Reason
====================================  =======  =================================================
``scan_en``, ``scan_in`` held at 0    func     The die's test controller holds them outside
                                               test, so scan muxes, reset bypasses and clock gate
                                               test enables stay in their functional state.
``scan_en`` held at 1                 shift    The tester holds it for the whole shift.
False path to ``scan_out``            func     The chain outputs carry nothing outside test. They
                                               keep an output delay, so the timer still sees them
                                               as constrained.
1250 ps and no hold between clocks    both     ``core_clk`` and ``apb_clk`` are asynchronous.
                                               Every crossing goes through ``ere_sync`` or the APB
                                               handshake, so the path only has to settle within
                                               one core period.
1250 ps and no hold from resets       func     Asynchronous ports, each into its own synchronizer.
10% derate on ``fakeram7_256x34``     both     The SRAM has a typical view only.
====================================  =======  =================================================

The handshake's held address and data change only while no request is
raised, and its held read data only while no acknowledge is raised, so the
same bound covers them. The ``[[crossing]]`` entries of the top's sign-off
configuration name each synchronizer and qualified bus.

Bank budgets
------------

Every bank input comes from a register of the top and every bank output goes
to one, somewhere along the spine, and the bank registers each input and
output within a few microns of its pin. We therefore give the top most of the
cycle and the bank a short, fixed share, the same for all its ports:

================================  ==========  ============  ============
Ports                             Clock       Input         Output
================================  ==========  ============  ============
``upd0_*``, ``upd1_*``            core_clk    0 to 650      none
``upd_credit``                    core_clk    none          0 to 900
``evt_*``                         core_clk    0 to 650      0 to 900
``rst_n``, ``ctl_*``              core_clk    0 to 650      0 to 900
``scan_en``, ``scan_in``          none        held at 0     none
``scan_out``                      core_clk    none          not observed
every port in ``shift``           core_clk    0 to 4000     0 to 4000
================================  ==========  ============  ============

An input delay of 650 ps leaves the bank 1250 - 35 - 650 = 565 ps from its pin
to the capturing register, setup included. An output delay of 900 ps leaves it
315 ps from its clock to the pin.

The two longest spine paths set these numbers. We estimated both with
``flow/synth/spine_estimate.tcl``, which times a small netlist in OpenSTA at
SS (LVT cells, 5% derate) with wires on M4 at the platform's 20.3 ohm and
0.189 fF per um, the more resistive of the two spine layers:

* Broadcast. The stream's broadcast register sits at the west end, and the
  bus runs about 440 um along the spine to the last bank column, through a
  BUFx6f repeater in each column. Each repeater also drives two 30 um stubs
  to the north and south bank pins. The farthest pin is reached at 269 ps,
  of which 68 ps is the register's clock-to-output. Inside the bank, a BUFx4
  at the pin, eight FIFO entry muxes and the flop's setup take 111 ps more.
* Rows. The westmost bank's output register and pin buffer take 105 ps. The
  row then passes the OR stage of each of the four columns, 124 um apart,
  and a buffer and a staging-queue entry mux at the east end. That part
  takes 579 ps with setup, most of it in OR gates driving unrepeated 124 um
  segments.

Against the budgets, the top keeps 650 - 269 = 381 ps of margin on the
broadcast and 900 - 579 = 321 ps on the rows. The bank keeps
565 - 111 = 454 ps and 315 - 105 = 210 ps. The margins cover detours in
routing, a heavier tap on each column and the skew between the top's
registers and those inside the banks. The top's clock tree is to bring the
banks' registers, seen through the latency in the bank's timing view, to the
same mean arrival as its own, since both budgets count from that arrival.

The input budget was 800 ps at first. After the bank's clock tree, its
input paths into the FIFO's clock gates failed by 35 ps at global route:
the gates are clocked about 230 ps ahead of the flops, and an enable
decoded from ``upd0_valid`` and the write pointer must arrive before the
gate's clock. The top had 183 ps of slack on its spine paths at placement,
so 150 ps moved from the top's share to the bank's (run record *Bank to
GDS*).

These are estimates without placement. The levels' budgets are not compared
by sign-off, so the top's own timing against the bank's view is what finally
holds them.
