Build at 4c9c53a: the inputs' early hold repair at the clock tree stage
=======================================================================

We started ``make -j2 signoff`` from an empty build folder at commit
``4c9c53a`` at 22:29, in a checkout beside the locked copies, with the flow
at eight threads. The commit carries the RTL mends of run record *Link reset,
a second injection and the held APB answer* (a new bank input,
``ctl_inject_select``) and one flow change: the top's core inputs get their
40 ps early hold allowance at the clock tree and global route stages, through
the procedure ``early_input_hold`` in ``flow/scripts/common.tcl``, and the ECO
round only keeps their total of 48 ps. In the build at ``0dff2a2`` the round
added that allowance with every other cell locked, and its reroute stalled at
the west edge (run record *Build at 0dff2a2: the top's ECO reroute stalls at
the west edge*). The later commits of that session change only the bench,
documents, models and run records.

Bank
----

The bank passed sign-off and its release bars, with the lock compared::

   SIGNOFF PASS ere_bank: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS ere_bank: 30 passed; not applicable: frozen, antenna, levels, faults     (--release)

=====================================  ==============  ==============
Figure                                 ``0dff2a2``     ``4c9c53a``
=====================================  ==============  ==============
Synthesized cells                      n/a             46,751
Clock tree, setup and hold             n/a             +5.3, +5.7 ps
Global route, setup and hold           n/a             +8.8, +8.0 ps
Detailed route, extracted              -1.7, -0.1 ps   +5.4, +0.2 ps
ECO round, before its reroute          +10.4, +8.0 ps  +6.7, +8.0 ps
ECO reroute, passes to no violation    n/a             8
Sign-off setup (func SS)               +11.2 ps        +3.8 ps
Sign-off hold (FF)                     +5.8 ps         +4.3 ps
Port register skew at SS (limit 62.5)  31.8 ps         58.2 ps
Clock slew at TT (limit 60 ps)         40.0 ps         50.1 ps
Drop, VDD and VSS (limit 1%)           0.40%, 0.41%    0.40%, 0.41%
Power at TT                            39.6 mW         39.6 mW
Mutants, all and control               27 and 19 of    26 and 19 of
                                       30 and 20       30 and 20
Die area (goal at most 17,400 um2)     17,210 um2      17,013 um2
=====================================  ==============  ==============

Every figure passes, but the port register skew came within 4.3 ps of its
limit: ``u_protect/ctl_err_sram[1]`` is clocked at 486 ps against a mean of
428 ps at SS. We have not traced why it is later than in the build at
``0dff2a2``, which had the same clock tree scripts. The bank took 2 hours 3
minutes to its final database (detailed route 48 minutes, ECO round 52), its
sign-off run 20 minutes and its release run 35 beside the top's layout.

Top
---

============================================  ==============  ==============
Stage                                         ``0dff2a2``     ``4c9c53a``
============================================  ==============  ==============
Placement, setup (ideal)                      +83.8 ps        +99.4 ps
Clock tree, inputs repaired 40 ps early       no              323 inputs
Clock tree, hold buffers                      n/a             9,550
Global route, setup and hold                  +5.7, +8.0 ps   +5.2, +7.8 ps
Cells within 20 um of the west edge (groute)  n/a             4,720 (3,480 hold buffers)
Detailed route, violations                    0 (7 passes)    0 (7 passes)
Extracted, setup and hold                     +2.7, -10.1 ps  +40.4, -0.9 ps
ECO round, hold endpoints and buffers         1,710, 2,676    1,091, 1,048
ECO round, setup and hold                     +2.7, +12.0 ps  +12.5, +12.0 ps
ECO reroute, violations by pass               15508 6599      11136 1854
                                              5674 4022       1296 58 6 5
                                              3849 3839       5 0
                                              3688 3610,
                                              stopped
============================================  ==============  ==============

The clock tree stage now carries the inputs' buffers, placed and legalized
with every other cell free to move, and global routing had no overflow. The
strip within 20 um of the west edge held 4,720 cells at global route, 3,480
of them hold buffers, and the ECO round added 110 there (4,830 and 3,590 on
its database). The round found 1,091 hold endpoints where the build at
``0dff2a2`` found 1,710, and its reroute reached no violation in eight
passes, ending at 03:22. The top took 15 minutes from floorplan to global
route, 63 in detailed route and 90 in the ECO round (its reroute 70).

The top's sign-off run (``signoff run signoff/ere.toml --record``, from
03:24) passed every check of the layout but two::

   FAIL  slack        26 of 30 items passed, 452 s
           fail hold/func/FF: -0.002633 ns (at least 0), apb_pwdata[25] to u_apb/hold_wdata[25]$_DFFE_PP_/D; 2 of 11880 endpoints miss, by 0.00503 ns in all
           fail hold/func/TT: -5.9e-05 ns (at least 0), apb_pwdata[25] to u_apb/hold_wdata[25]$_DFFE_PP_/D; 1 of 11880 endpoints miss
   FAIL  clocks       16 of 17 items passed, 778 s
           fail pending/slew/*/TT: nothing fails under the pending row ere:clocks:slew/*/TT: remove the row

The ``clocks`` failure is only the stale pending row of the build at
``a0e8ece``: clock slew now passes, so the row is gone. The hold misses are
two APB data inputs at the south edge, the same in both modes. The input
budget counts from ``u_apb/hold_addr[8]``, whose clock arrives at 117.6 ps
(FF), while ``hold_wdata[25]`` is on another leaf of the gated APB clock at
140.7 ps, and the input reaches it through one ``BUFx4``::

   0.1176  input external delay (reference register's clock)
   0.1546  data arrival, apb_pwdata[25] through input180 (BUFx4)
   0.1572  data required (clock 0.1407, uncertainty 10 ps, hold 6.5 ps)
  -0.0026  slack (VIOLATED)

The ECO round repairs the APB inputs with its 12 ps margin, timed from the
reference that the constraints give on its own database, and the early
allowance of the core inputs leaves them out. We have not yet checked which
register that reference was in the round; a 12 ps margin does not cover a
23 ps spread between the reference and the capturing register. Flat timing (``make check-flat``) failed on the
same two paths (hold -3 ps and -2 ps at func FF), and passed at func SS and
in shift. The next change gives the APB data inputs an early allowance of
their own, derived from the spread of their registers' clock arrivals.

The own checks at this build: the approved list and SLVT share passed on
both final databases (0.50% and 0.27%), the floorplan and scan targets
passed (bank 28 and top 25 items), every scan chain shifted (4 of 4 and 28
of 28), and latency and loop passed (10 cycles and 3). The misses stand in
``signoff/pending``. The top's sign-off run had not finished its mutants,
DRC and final checks when this record was written, so its verdict and the
hand-off views of this build are not recorded, and the top's release run
was not started.
