Build at 0dff2a2: the top's ECO reroute stalls at the west edge
================================================================

We started ``make -j2 signoff`` from an empty build folder at commit
``ce2b85a`` at 05:49, in a checkout beside the locked copies, with the flow
at eight threads. At 07:56, while the bank's ECO round ran, a trial on the
older route (run record *Far clock groups and the top's hold margin*) showed
that ``ce2b85a`` crowded the top's west edge, so we stopped the build and
started ``make -j2 signoff`` again in the same folder at ``0dff2a2``, which
changes only ``flow/scripts/eco.tcl``. The stages are stamped by the content
of their inputs, so the synthesis of both levels and the bank's stages up to
detailed routing were kept from ``ce2b85a``, where every input was the same
file. Everything from the bank's ECO round on ran at ``0dff2a2``.

Bank
----

The bank passed sign-off and its release bars, with the lock compared::

   SIGNOFF PASS ere_bank: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS ere_bank: 30 passed; not applicable: frozen, antenna, levels, faults     (--release)

=====================================  ==============  ==============
Figure                                 ``520faa0``     ``0dff2a2``
=====================================  ==============  ==============
Detailed route, extracted              -5.7, -0.3 ps   -1.7, -0.1 ps
ECO round, before its reroute          +7.4, +8.0 ps   +10.4, +8.0 ps
Sign-off setup (func SS)               +8.0 ps         +11.2 ps
Sign-off hold (FF)                     +6.7 ps         +5.8 ps
Port register skew at SS               32.6 ps         31.8 ps
Clock slew at TT (limit 60 ps)         n/a             40.0 ps
Drop, VDD and VSS                      0.40%, 0.41%    0.40%, 0.41%
Power at TT                            39.6 mW         39.6 mW
Mutants, all and control               26 and 19 of    27 and 19 of
                                       30 and 20       30 and 20
Die area (goal at most 17,400 um2)     17,210 um2      17,210 um2
=====================================  ==============  ==============

The bank's ECO round found no far clock group, and the top's margins do not
apply to it. The bank took 2 hours 55 minutes to its views with the restart
(detailed route 54 minutes, ECO round 47), its sign-off run 18 minutes and
its release run 16.

Top
---

The top's stages up to detailed routing went as in earlier builds:

==============================  ==============  ==============
Stage                           ``a0e8ece``     ``0dff2a2``
==============================  ==============  ==============
Placement, setup (ideal)        +97.6 ps        +83.8 ps
Global route, setup and hold    +11.1, +5.6 ps  +5.7, +8.0 ps
Detailed route, violations      0               0 (7 passes)
Extracted, setup and hold       +6.8, -16.3 ps  +2.7, -10.1 ps
==============================  ==============  ==============

The ECO round moved two far clock groups, each now with its repeaters::

   eco: 3 registers on clknet_4_6__leaf_core_clk_regs moved to eco_far_clock_0, 106 um from the leaf, 2 repeaters
   eco: 6 registers on clknet_2_2__leaf_u_core_regs\/_1747_ moved to eco_far_clock_1, 116 um from the leaf, 2 repeaters

It repaired 1,710 hold endpoints with 2,676 buffers and the registers behind
the banks' outputs with 463 more, and left setup at +2.7 ps and hold at
+12.0 ps. Its reroute then stalled::

   passes 1 to 8   15508 6599 5674 4022 3849 3839 3688 3610

Every one of the 3,849 violations of the fifth pass lay within 20 um of the
west edge, between y = 120 and 170 um, where the ingress pins and their
input buffers are (1,439 end-of-line keep-outs, 1,408 shorts, 345 spacing,
305 end-of-line spacing, 287 cut spacing, 55 cut shorts). We stopped the
build at 11:16 in the eighth pass, since it lost about 80 violations a pass,
so the top has no sign-off run at ``0dff2a2``.

The edge was not fuller before the round than in the build of ``a0e8ece``,
whose round routed clean. Its detailed route had 1,685 cells in the 6 um
strip along the edge (y = 110 to 180 um) against 2,055, and 1,996 hold
buffers within 20 um of it against 2,287. The earlier stages repair the
inputs' hold to the 8 ps margin only, and the round then adds the inputs'
extra 40 ps at once, with every other cell locked, so the new buffers go into
the gaps that the edge has left. With fewer buffers placed before the round,
this build's round had more to add there. We did not count the round's
cells at the edge, since the stopped round saved no database.

What follows
------------

The inputs' early hold repair belongs at the clock tree stage, where every
cell can still move and the router starts from nothing, so that the ECO
round only tops it up. That change needs the top's clock tree, routes and
ECO round again, about three hours, which this build left no time for. Its
trial is the next run.

A quicker candidate keeps the round as it is but leaves the cells within
20 um of the west edge unlocked while the new buffers are legalized, so
that they can make room. We ran it in scratch on this build's detailed
route of the top, with this build's bank views. Its reroute went::

   passes 1 to 16  13277 3198 2837 1374 1256 1020 1013 1011 963 962 847 792 552 520 497 469

That is far below the build's round, but it had not ended after 16 passes
when this record was written, so it does not yet show that the edge
routes.

The top's round of ``0dff2a2`` on the older route of ``a0e8ece`` routed
clean and is recorded in *Far clock groups and the top's hold margin*.
