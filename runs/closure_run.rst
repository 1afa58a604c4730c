Clean build at 520faa0 and the ECO round's port fix
===================================================

We started ``make -j2 signoff`` from an empty build folder at commit
``520faa0``, in a checkout beside the locked copies, so that ``lock`` is
compared, and the outline goals of both levels judged. The flow ran at eight
threads, as before. The bank went through to sign-off and its release bars,
and the top stopped in its ECO round.

Bank
----

The bank's stages did not repeat the clean build of ``fb87bdb`` exactly.
Every database up to the built clock tree was identical, but the clock tree
stage's detailed placement mirrored one instance more (``DPL-0020 Mirrored
19596 instances`` against 19595), and the stages after it moved with it. The
inputs of that stage were the same files, so the step is not repeatable run
to run at eight threads. The bank still passed every check::

   SIGNOFF PASS ere_bank: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS ere_bank: 30 passed; not applicable: frozen, antenna, levels, faults     (--release)

====================================  ==============  ==============
Figure                                ``fb87bdb``     ``520faa0``
====================================  ==============  ==============
Global route, setup and hold          -3.6, +5.7 ps   -3.4, +5.5 ps
Detailed route, extracted             +1.3, -0.3 ps   -5.7, -0.3 ps
ECO round, before its reroute         +11.2, +8.0 ps  +7.4, +8.0 ps
Sign-off setup (func SS)              +8.8 ps         +8.0 ps
Sign-off hold (FF)                    +6.4 ps         +6.7 ps
Port register skew at SS              31.7 ps         32.6 ps
Drop, VDD and VSS                     0.40%, 0.41%    0.40%, 0.41%
Power at TT                           39.6 mW         39.6 mW
Die area (goal at most 17,400 um2)    17,210 um2      17,210 um2
Lock, goals, approved list rebuilt    not compared    pass
====================================  ==============  ==============

Top
---

The top's databases moved with the bank's views from placement on (setup
+97.6 ps placed against +114.4 ps, +11.1 and +5.6 ps after global route
against +5.8 and +5.8 ps). Its detailed route had no violation, with setup
+6.8 ps and hold -16.3 ps on the extracted wires. The ECO round then stopped
in its slew step::

   [WARNING STA-0363] pin 'apb_prdata[8]' not found.
   Error: eco.tcl, 373 TypeError in method 'sta_to_db_pin', argument 1 of type 'Pin *'

The step takes every net within 90% of the slew limit from
``report_check_types`` and upsizes its driver. It looked each name up as an
instance pin, but an output port is listed under its own name, and on this
route ``apb_prdata[8]`` was the first port to come within 90% of the limit.
Commit ``a0e8ece`` takes a listed port's net driver instead. The bank's ECO
round never listed a port, so its script changed only in a branch that it
does not take.

We did not start again from an empty folder, since a clean build takes about
four hours. ``make -j2 signoff`` went on in the same folder at ``a0e8ece``,
with the bank's final database and views kept as built (``make -o``), so the
top's ECO round ran again from its detailed route of ``520faa0``, and both
sign-off runs and every own check ran at ``a0e8ece``.

The ECO round at ``a0e8ece`` listed the port again and upsized its driver
(``eco: output552 BUFx4_ASAP7_75t_L to BUFx4f_ASAP7_75t_L for
apb_prdata[8]``). The bank's sign-off run at ``a0e8ece`` gave the same
figures as at ``520faa0`` (SIGNOFF PASS, 29 checks).

Misses of the top
-----------------

The top's sign-off run at ``a0e8ece`` met setup (+7.2 ps, func SS) and hold
(+0.2 ps, FF) in both modes at every corner, and 29 checks passed, among
them lock, goals (136,515 um2 against at most 138,000), levels, drc, lvs,
ir (1.32% and 1.70%) and mutants (29 of 30). The clock slew at TT was over
its limit at two registers::

   SIGNOFF FAIL ere (not signed off): 29 passed; failed: clocks; not applicable: frozen, antenna, faults, record

   FAIL  clocks       14 of 16 items passed, 496 s
           fail slew/func/TT: 90.416 ps (at most 60), u_core_regs/bank_active[4]$_SDFFE_PN1P_/CLK; 2 of 4825 pins over

The ECO round had found five ``u_core_regs/bank_active`` registers more than
80 um from their gated leaf buffer and moved them to a new ``BUFx12f``
(``eco_far_clock_0``) at their centre, 108 um from the leaf. The leaf buffer
still drives the two registers of the group that lay under the 80 um limit,
and now the long wire to the new buffer as well, so those two see 90 ps. In
the build of ``fb87bdb`` the step moved six registers of the same gated
group, and the slew passed. The fix belongs in that step: move every register
of a leaf once the leaf gets a far buffer, or time the leaf's slew after the
move.

Flat timing of both levels' final netlists and SPEF (``make check-flat``)
found one hold miss at func FF, where sign-off of the top with the banks'
timing views had met hold::

   PATH any hold -0.000 u_ingress1/input_grad_q[92]$_DFFE_PP_/QN -> u_ingress1/grad_q[0][92]$_DFFE_PP_/D
            -0.43   slack (VIOLATED)

This is the top's ingress stage, the path class whose margin was thinnest
in the build of ``fb87bdb`` (+2.5 ps). Flat setup was +7 ps at func SS, and
the shift mode passed at both corners. Both misses stand in
``signoff/pending``.

What this run is not
--------------------

It is not the single clean run at one commit that a release needs. The
bank's stages and the top's stages up to detailed routing ran at
``520faa0``, and the top's ECO round and everything after it at
``a0e8ece``. The next clean build at one commit will not repeat these
figures exactly, because the clock tree stage is not repeatable, as above.
