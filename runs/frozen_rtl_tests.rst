Tests added on the frozen RTL
=============================

Four behaviours had been read in the RTL but never simulated: an upset in a
block while its recovery reads it, the error counters at saturation, the
clock of a disabled bank, and the shortest legal reset. Each now has a test
on the RTL frozen at commit ``ec8262e``. None found an RTL fault, so the RTL
is unchanged. Two found gaps in *Interface of the reduce engine*, which were
filled (DR-15 and DR-16 in *Design review*).

=====================================  ==============================  ========================================
Behaviour                              Test                            Result
=====================================  ==============================  ========================================
Upset during a block's recovery        bank unit bench, five upsets    pass at seeds 1 to 3
Counters past 65,535                   register unit bench             pass at seeds 1 to 3
Clock of a disabled bank               bank unit bench, every edge     pass, three gate mutants caught
Reset at its minimum, one edge short   sign-off bench, run ``resets``  pass, coverage and mutants unchanged
=====================================  ==============================  ========================================

Upsets during a recovery
------------------------

No port can place an upset in a word while the recovery reads its block,
since the injection port flips only a word that is being written. The bank
unit bench therefore inverts one bit of the SRAM model's array on the falling
edge before the SRAMs read a chosen bucket in a chosen recovery state, and
fails if the upset is never placed.

================================================  ===========================================
Upset                                             Outcome checked
================================================  ===========================================
During the scan, not yet read, another SRAM       both words corrected, two events
During the scan, not yet read, same SRAM          both rows lost and the block rebuilt; a
                                                  later error in a third row is corrected
During the scan, already read, same SRAM          first word corrected; the upset word is
                                                  corrected when an update reads it
During the second pass of a lost block, not read  row emptied, counted, left out of the
                                                  rebuilt check bits; a later error corrected
During the second pass, already read              the rebuilt bits hold the old word, so the
                                                  upset is corrected later
================================================  ===========================================

The fourth case showed that the interface described only words found by
the scan: a word upset after the scan fails parity at the second pass and
is emptied with the others. The interface now states how an upset during a
recovery is judged. A mutation of the RTL that empties only the rows the
scan found passed the old bench and fails the new phase. An upset between
the scan and the second pass, and a second upset in the word that awaits
correction (two flipped bits, which parity cannot see), were not tested.

Counters at saturation
----------------------

The sign-off bench cannot reach 65,535 events in its time, so a unit bench
(``tests/regs``) drives ``ere_core_regs`` alone through the request and
acknowledge handshake that ``ere`` uses, with the banks' error events driven
directly, up to eight in a cycle. Each seed runs about 192,000 cycles and 24
climbs from 0 to ``0xFFFF``. It checks the count on the way up, the held value
when a cycle of several events crosses ``0xFFFF`` (for example 65,534 + 3),
the interrupt status being set again while the count is held, the interrupt
output, the clear by any write and counting after it, the error log through
saturation and clears, and a core reset. Events in the cycle of a clearing
write are counted after the clear, which the interface now states.

Five mutations of a copy of ``ere_core_regs.sv`` each failed the bench (a
counter that wraps, the same in ``ERR_LOST`` alone, a clear that drops that
cycle's events, a log that takes the highest bank, a status bit that is not
set while the count is held). ``apb_irq`` itself, behind its two-flop
synchronizer in ``ere_apb``, is not in this bench.

Clock of a disabled bank
------------------------

The bank unit bench checks the root clock gate at every edge and counts at
least 1,000 edges that must pass and 60 that must not. The three gate
mutants that the sign-off runs leave as survivors all fail it (run record
*Mutants and the bench*).

Reset width
-----------

Each reset port passes a two-flop synchronizer, so a port that falls inside
the first flop's resolution time is seen one edge late, and a reset of ``W``
cycles may reset the logic at only ``W - 1`` edges. The APB and link logic
is fully reset by one edge. The core needs two, because the banks take the
reset two edges after the rest of the core and the core ignores their
outputs only while its own reset lasts. A phase with one reset edge let the
top take an update four cycles after the reset from a stale ``init_done``,
which is why the core's minimum counts a lost edge.

The core reset has a longer minimum from the APB side. That side takes
``read_data`` and ``read_error`` of a core-side read two ``apb_clk`` edges
after it sees the acknowledge, with no synchronizer on them. A core reset in
that window makes the core answer the still-raised request again, with an
error, as it leaves reset, and a reset shorter than two ``apb_clk`` cycles
could let that write meet the capture. The minimum is therefore two
``apb_clk`` cycles and two ``core_clk`` cycles, 18 ``core_clk`` cycles. This
rests on reading the RTL, since a simulation has no metastability.

=================  ==============  ===============================================
Phase              Edges low       Checked
=================  ==============  ===============================================
core, minimum      18              read in flight ends with ``apb_pslverr``,
                                   credits kept, registers at reset values,
                                   no update before initialization, a flush
core, edge lost    17              the same
core, two edges    2               the same, with no read in flight
link, minimum      2               no beat before the third edge after release,
                                   ``CREDITS`` back to 16
link, edge lost    1               the same
APB, minimum       2               ``ID`` read set up in the first cycle after
                                   release ends four edges later, core runs on
APB, edge lost     1               the same
=================  ==============  ===============================================

Every phase runs with both ingress streams offering and egress sending. The
twelve bench runs took 11.4 s together, and at the top coverage stayed at
100% of lines and 99.79% of branches and mutants at 29 of 30 and 19 of 20
(``signoff run signoff/ere.toml --only lock,design,bench`` and
``--only coverage,mutants`` on the tree of commit ``0564a1f``). Cutting the
two-edge core phase to one edge failed the bench, as above. The older
``short_core_reset`` phase of the same run holds the core reset for eight
cycles, under the new minimum, with no core-side read in flight. It still
passes and stays, since the core logic needs only two edges.
