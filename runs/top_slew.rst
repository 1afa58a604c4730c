Bank input slew and the ECO round's fixes
=========================================

The top's fourth sign-off run (run record *Top rebuild in a clean make
signoff*) left four misses that came from the layout rather than the
design: port register skew and clock slew from the ECO round's register
moves, hold at FF from the same moves, slew at clock gates' scan enables,
and the VSS drop at the west end of the spine. We traced the first three
on that rebuild's routed database (flow of commit ``fd84b82``) in scratch
sessions that ran the front of the ECO round, up to its repairs, and found
a fifth problem that no check had reported.

Diagnosis
---------

*Scan enable.* ``repair_design`` passes over a net that case analysis holds
constant, and the functional constraints hold ``scan_en``. On the routed
top with its SPEF, OpenSTA reported 16 pins over the 320 ps limit on the
scan enable tree (the worst 403 ps), and ``repair_design`` found one::

   with case analysis            [INFO RSZ-0034] Found 1 slew violations.
   with scan_en free             [INFO RSZ-0034] Found 2 slew violations.
                                 [INFO RSZ-0038] Inserted 1 buffers in 2 nets.

After the second call only ``place6253/Y`` (333 ps) was left.

*Drivers near the limit.* ``repair_design`` in the ECO round reads the
extracted slews but sizes with wire-load estimates (EST-0027), so it
counted ``place6253`` and changed nothing. The round's full reroute also
moves wires after the repair: ``place6497`` and ``place6799`` were under
the limit before it and at 327 and 323 ps after it. All three are BUFx3 or
BUFx4 drivers of broadcast bits that reach four banks.

*Port register moves.* The 58 ingress registers lay 50 to 53 ps after the
mean on the round's estimates, which were read once before any move, and
every one of them went onto the output of its clock gate
(``clknet_0_u_ingress0/_2809_``). Sign-off then read them up to 81 ps from
the mean.

*Bank input slew.* The bank's timing model, as ``write_timing_model``
writes it, gives its inputs no slew limit, so neither the top's repair nor
sign-off held the wires into the banks. With a design limit of 320 ps in
the scratch session, 711 bank inputs of the routed top were over it, from
321 to 775 ps (median 414 ps): 505 gradient bits, 127 key bits, 54 bucket
bits and 25 control inputs. Each of these enters a BUFx4 port buffer of
the bank, whose library limit is 320 ps, so the abstract hid a real
violation.

Fixes
-----

Commits ``0ee3eab`` and ``e5d482e``:

* the bank's timing views state ``max_transition : 320`` on every input
  (371 pins and buses in each corner's view), so the top's repair buffers
  the broadcast wires and the top's sign-off checks them;
* the ECO round frees ``scan_en`` for its ``repair_design``;
* before the full reroute, every buffer or inverter whose net is above 90%
  of the slew limit is sized up one drive (37 at the top in the trial on
  the old routed database, the three that failed sign-off among them);
* the port register move takes the latest registers first and puts at most
  four onto one net.

Rebuild of the top
------------------

The top was rebuilt from its floorplan with these fixes and the spine
straps of commit ``63ab302``, against the bank of the clean rebuild (its
database of commit ``fd84b82``) and its views written again by the new
abstract script. The stages ran as ``make final-top`` runs them, from its
own dry run, in a clone at ``e5d482e``, since make would first have run the
bank's ECO round again for the changed script (below).

=====================  ===================  ===================
Stage                  Before (fd84b82)     After (e5d482e)
=====================  ===================  ===================
Placement, repair      1,735 buffers in     2,075 buffers in
                       1,012 nets           1,365 nets
Placed cells           19,841               20,582
Placed setup (ideal)   +76.6 ps             +114.4 ps
Clock tree             +35.2 / +3.7 ps      +25.5 / +3.3 ps
Global route           +6.4 / +8.0 ps       +5.8 / +5.8 ps, no
                                            overflow
Detailed route         90 min, 0 markers    51 min, 0 markers
Extracted, before ECO  +9.1 / -1.9 ps       +30.7 / -4.1 ps
ECO repairs            +9.1 / +8.0 ps       +13.8 / +8.0 ps
=====================  ===================  ===================

The repeaters on the broadcast wires made those wires faster as well, so
the placed and extracted setup slack rose. The ECO round moved no port
register this time (mean arrival 828.8 ps, none more than 50 ps after it),
and its own ``repair_design`` found no slew over the limit.

The bank's ECO round, run again with the new script
---------------------------------------------------

The first attempt failed after its reroute had finished with 0 markers:
the script was edited (commit ``e5d482e``) while the stage ran, and
OpenROAD, which reads a script as it goes, stopped on the shortened
remainder (STA-0341, incomplete command at end of file). The second
attempt ran from an unchanged script.

Fifth sign-off run of the top
-----------------------------

The whole ``signoff run signoff/ere.toml`` of this rebuild (its ECO round at
``e5d482e``) passed drc, LVS, routing, gatesim, grid and power, and its
electrical, clock and drop checks found nothing, so they failed only on
their stale rows in ``signoff/pending``. It gave SIGNOFF FAIL with 24
passed::

   FAIL  electrical   fail pending/*: nothing fails under the pending row ere:electrical: remove the row
   OPEN  slack        fail setup/func/SS: -0.001649 ns (at least 0), in1_valid to u_ingress1/_5089_/ENA; 1 of 11888 endpoints miss
                      fail hold/func/FF: -0.021716 ns (at least 0), gen_bank[3].u_bank/ctl_err_valid to u_core_regs/event_valid_q[3]$_SDFF_PN0_/D; 3 of 11853 endpoints miss
   FAIL  clocks       fail pending/*: nothing fails under the pending row ere:clocks: remove the row
   FAIL  ir           fail pending/*: nothing fails under the pending row ere:ir: remove the row
   FAIL  levels       fail ere_bank: no run of its own has judged this GDS

The bank's GDS had been streamed again by the bank's second ECO run, with
new time stamps, so no bank run had judged it, and the top's power (12.5 mW
against 250.1 mW before) and drop then left out the banks' own figures. The
bank's sign-off on that GDS gave SIGNOFF PASS again (26 passed, figures
unchanged). Flat timing of both levels met setup (+13 ps at func SS) and
missed hold at func FF by 32 ps at 8 endpoints, the worst
``gen_bank[3].u_bank/u_protect/ctl_err_valid`` to
``u_core_regs/event_valid_q[3]``, and by 3 ps at ``in0_grad[102]``.

*Far clock buffers.* The ECO round hangs registers more than 80 um from
their clock leaf on a new buffer at their centre. Here it put
``u_core_regs/event_valid_q[3]`` and ``event_lost_q[3]`` on
``eco_far_clock_0``, 129 um from its leaf. That wire is new, so the
round's extraction does not have it, and the round timed the capture clock
with no wire delay (hold +46.4 ps at FF), where sign-off, after the
reroute, gave the buffer 79.7 ps::

     6   29.9851    0.0093    0.0187    0.5380 ^ clkbuf_4_7__f_core_clk_regs/Y (BUFx12f_ASAP7_75t_L)
     2    1.5050    0.0095    0.0797    0.6177 ^ eco_far_clock_0/Y (BUFx12f_ASAP7_75t_L)

We tried two ways of giving the new net an estimate in a scratch session.
Placement estimates for every net put hold at 18.9 ps, but they replace
the extraction for all nets, and reading the SPEF again afterwards took
the estimate away as well (46.3 ps). This OpenSTA has no
``set_annotated_delay``. Commit ``27f9e3d`` therefore raises the hold of
those registers' data and chain inputs to the 8 ps margin plus 0.55 ps a
micron of the wire, which is what sign-off measured (70 ps over 129 um),
with a BUFx2 at the input a round. The same commit repairs the top's
input hold 40 ps early instead of 30.

Sixth sign-off run of the top
-----------------------------

The ECO round of commit ``27f9e3d`` was run on the same detailed route
(flow otherwise as above). Its far-register loop raised the hold of the two
registers on ``eco_far_clock_0`` and four on ``eco_far_clock_1`` in seven
rounds, and its full reroute converged to 0 markers. The sixth whole
``signoff run signoff/ere.toml`` read the pending rows of the fifth, which
its electrical, clock and drop checks no longer needed::

   OPEN  slack        fail setup/func/SS: -0.008077 ns (at least 0), in1_valid to u_ingress1/_5089_/ENA; 1 of 11888 endpoints miss

Hold is met at every corner in both modes. The drop is 1.32% on VDD and
1.70% on VSS, with each bank at the 39.62 mW of its own run. The setup miss
comes from the input hold repair: the path carries four BUFx2 (about
130 ps) ahead of the clock gate's enable, which is checked against the
gate's own early clock. Flat timing of both levels passed in every mode and
corner (setup +12 ps at func SS, hold +1 ps at func FF), and the cell,
floorplan and scan checks passed (SLVT 0.20% top, 0.37% bank; 28 of 28 and
4 of 4 chains).

Input setup margin
------------------

The reported path runs from ``in1_valid`` through four BUFx2, the input
buffer, a NAND2, a BUFx2 that drives 22.8 fF and an INVx1 to the enable of
``u_ingress1/_5089_``, whose clock arrives 260 ps ahead of the mean::

     4   22.7659    0.1517    0.0773    1.6143 ^ u_ingress1/place7231/Y (BUFx2_ASAP7_75t_L)
     1    6.9643    0.1102    0.1167    1.7310 v u_ingress1/_4708_/Y (INVx1_ASAP7_75t_R)
                    0.1106    0.0044    1.7354 v u_ingress1/_5089_/ENA (ICGx1_ASAP7_75t_R)
                                       -0.0081   slack (VIOLATED)

The ECO round had left no endpoint under +13.8 ps, so about 22 ps were
lost between its estimate and sign-off. We read the detailed route and the
final database again in scratch sessions. On the detailed route the path
had +37 ps, and the round's hold repair then put a fourth BUFx2 (33 ps) on
it. The input budgets count from the register nearest the mean clock
arrival, which the SDC picks when it is read: the same register lay 1.3 ps
later after the reroute, and sign-off picked another one, 3.3 ps later
still. The rest is the difference between the round's estimates for the
nets it touched and the extraction of the new route. The only other input
endpoint under 30 ps was the same gate's twin behind ``in0_valid``
(+12.3 ps), and no output was under 30 ps.

Commit ``fb87bdb`` repairs the setup of the top's core inputs with their
budgets 40 ps later, as their hold is repaired 40 ps early. In the ECO round
this made one endpoint fail before the repairs, which a threshold swap
fixed, and hold repair then kept every input path above that margin.

A test of that commit's round on the same detailed route (at four threads,
so not the release's result) ended with 0 routing markers, and
``signoff run signoff/ere.toml --only slack,electrical,clocks`` on it gave:

=========================  ==============  ==============
Figure                     Sixth run       Test of fb87bdb
=========================  ==============  ==============
Setup, worst over modes    -8.1 ps         +22.6 ps
Hold, worst over modes     +3.0 ps         +2.5 ps
Electrical                 pass            pass, 13 of 13
Clocks                     pass            pass, 16 of 16
=========================  ==============  ==============

Its slack check failed only on the stale pending row.

Release run
-----------

A clean ``make -j2 signoff`` from an empty build folder, started at
commit ``fb87bdb`` at eight threads, ran through in 4 hours 51 minutes and
every step passed. Before the top's sign-off step its checkout moved to
``ec8262e``, which dropped the last pending row and changed only
documents. The bank came out as before up to its detailed route (+1.3 ps,
-0.3 ps), and its sign-off figures are unchanged. The top's stages
reproduced the rebuild above up to its detailed route, and its ECO round
followed the test's steps and gave the same flat timing figures::

   SIGNOFF PASS ere_bank: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS ere: 29 passed; not applicable: lock, frozen, antenna, faults, record
   figures: ... power_mw=250.32 period_ns=1.25 setup_slack_ns=0.022597 hold_slack_ns=0.002521 ...

=================================  ==============  ==============
Figure                             Sixth run       Release run
=================================  ==============  ==============
Setup, worst over modes            -8.1 ps         +22.6 ps
Hold, worst over modes             +3.0 ps         +2.5 ps
Port register skew at SS           passed          43.6 ps
Drop, VDD and VSS                  1.32%, 1.70%    1.32%, 1.70%
Flat timing, setup and hold        +12 ps, +1 ps   +14 ps, +2 ps
Verdict                            not reached     SIGNOFF PASS
=================================  ==============  ==============

The lock reads not applicable in that run, because the clone lies outside
the work tree that holds the locked copies.

What was not run
----------------

The sixth run's drc and mutants were stopped with the session before they
ended, so that run has no final verdict and its figures are not in
``runs/signoff.csv``. The bank's ECO round was not run again for commit
``27f9e3d``, whose changes act only at a level with hardened blocks or far
clock groups, which the bank has neither of. The top was not rebuilt by
``make`` itself: its stages ran from make's own dry run in clones, since
make would first have run the bank's ECO round again.
