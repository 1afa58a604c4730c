Mutants and the bench
=====================

The first mutant runs (``signoff run --only mutants``, commit ``314d2ea``)
missed the bar at both levels:

::

   fail all: 70 % (at least 85), 21 of 30 caught (2 others proved equivalent)        (ere)
   fail all: 73.333 % (at least 85), 22 of 30 caught (1 others proved equivalent, 1 set aside)   (ere_bank)

The survivors fell into three groups. Arithmetic corners the random traffic
never reached: the zero-sign register, the alignment sticky bit, a constant
in the zero-operand mantissa, infinity handling. Error handling seen only at
a few bit positions and blocks: syndrome bits, the corrected word's bits, the
bad-word count, the rebuild's accumulation, and two banks reporting in one
cycle. And one credit case: both heads for a bank with exactly one credit
left.

The bench gained an ``arithmetic`` run and five error phases (every SRAM,
block and bit position with complementary data, losses at a block's first and
last rows followed by corrections, a squash with younger updates in flight,
two banks in one cycle, and an injection for a stopped bank), and a
one-credit phase in ``bank_rate``. All twelve runs take about 16 s. With the
same draw (commit ``41c4d82``):

==========  ============  ============  ================
Level       All, before   All, after    Control, after
==========  ============  ============  ================
ere         21 of 30      29 of 30      19 of 20
ere_bank    22 of 30      26 of 30      19 of 20
==========  ============  ============  ================

The bank's four survivors were read in the mutated netlists. The root clock
gate's enable stuck at 1 only keeps a stopped bank's clock running, which no
port shows. ``state[3]`` stuck at 0 in the ``REC_DECIDE`` compare cannot
change it, because the only state with bit 3 set is not compared there. The
row counter's bit 0 stuck at 1 acts only after the row count has passed the
last row, when nothing reads it. The alignment sticky term at shifts of 26
to 31 is covered by the round bit, so the rounded result is the same.

A probe written while adding the error phases found an RTL fault: an
injection armed for an inactive bank was lost, because the arm pulse met the
bank's stopped clock, and ``INJECT.ARM`` then stayed set. The arm pulse now
waits until the bank is active, and the ``errors`` run checks it (commit
``41c4d82``). Coverage and gate simulation have not been run yet.

The whole sign-off run of the bank at commit ``b5d43f0`` left one more control
survivor, ``bank_reset_n`` stuck at 1 in the reset of ``a1_update``
(``rtl/ere_bank.sv``, line 381). It shows at no port, because the bank's reset
always lasts at least two edges. The core reset port must be held low for two
cycles (Interface of the reduce engine, Resets), and the synchronizer and the
two registers on the way to ``bank_reset_n`` keep that width. A stopped bank
sees both edges too, because the root clock gate is open while
``bank_reset_n`` is low. At the first reset edge the mutant loads
``a1_update`` from the update in stage C while ``c_update`` and ``a2_update``
are cleared. Stage C is empty at the second edge, which clears ``a1_update``
before the update reaches A2 or the SRAMs. Only the A2 copies of the bucket,
key and old check bits are left different, and they are read only while A2
holds an op that has just loaded them. Initialization and everything after it
are the same as in the unmutated bank.

The first whole sign-off run of the top (commit ``f8cf6b0`` with the
configuration of the next commit) drew its mutants from the banks as well
and left two survivors, both in the bank's root clock gate:
``u_root_gate.test_enable`` stuck at 1, and ``init_done`` stuck at 1 in
its enable. The first keeps a bank's clock running whenever it is gated
off, and the second also stops the clock of a disabled bank while its
initialization is pending. Every bench run, those that disable banks
included, passed with either, and a disabled bank takes no update, so we
expect them to show only in power, like the root gate's survivor above.
This has been reasoned, not simulated cycle by cycle.

Clock-gate survivors and the bank unit bench
--------------------------------------------

The three survivors in the bank's root clock gate (its enable stuck at 1,
its test enable stuck at 1, and ``init_done`` stuck at 1 in its enable) change
only when a bank's clock runs, which no port of the top shows. The sign-off
bench cannot watch the gate's output, because the sign-off command rejects a
bench that reaches inside the design. The bank unit bench
(``tests/bank``) now checks the gate edge by edge: it must pass every edge
through reset and initialization and while ``ctl_enable`` is high, and no
edge otherwise. A final phase resets the bank with ``ctl_enable`` low, checks
that initialization still writes every word in 257 cycles, and that the
gate then stays shut until the bank is enabled. Each mutant was applied by
hand to a copy of the RTL and run through that bench (three seeds):

========================================  ======  =============================================
Mutant                                    Caught  First failing check
========================================  ======  =============================================
root gate enable stuck at 1               yes     root gate passed an edge while disabled
root gate test enable stuck at 1          yes     root gate passed an edge while disabled
``init_done`` stuck at 1 in the enable    yes     root gate closed in reset or initialization
========================================  ======  =============================================

The sign-off runs still count them as survivors, since their mutants run
only the sign-off bench. Note that the top resets every bank to enabled, so
inside the block a bank is never disabled while it initializes, and the
third mutant shows only in the unit bench.
