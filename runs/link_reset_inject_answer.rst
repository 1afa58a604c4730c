Link reset, a second injection and the held APB answer
=======================================================

Three defects were found in the frozen RTL and its interface, each with an
input that shows it. This record gives the cause, the mend and the bench
lines before and after. The layout that carries the mends is the build of
run record *Build at 4c9c53a*.

Rows lost at a link reset
-------------------------

``eg_rst_n`` passes a two-flop synchronizer, and the egress port closes on
its output at the second edge after the fall, or the third if the first edge
misses it. The interface asked the adapter to discard the beats at the first
three edges after it asserted ``eg_rst_n``. Those beats had already left the
staging queue, so their rows were lost. We first looked at keeping those
rows and sending them again, but the engine cannot tell whether its first
edge caught the fall, and the adapter cannot either, so such a rule resends
two rows in one case and three in the other. ``eg_valid`` comes from one
engine flop and changes just after an edge, so the exact rule is that the
engine decides: the adapter takes every beat that it sees, also at the first
three edges after the fall, and credits none of those. The egress RTL
already behaves that way. The mend is the contract in *Interface of the
reduce engine*, section Link reset, the bench's adapter, which used to copy
the engine's synchronized view, and the egress model.

The bench test (run ``resets``) drives random keys at full rate on both
streams, so that rows leave at 0.985 a cycle, and four link resets of four
cycles with 200 cycles of traffic after each, then a flush. The second fall
lands on an edge, which misses it. With an adapter that drops the window's
beats, as the old text asked (a scratch copy of the bench)::

   BENCH FAIL: scoreboard: evicted row c6bad9a3 of bank 0 lost, row 2fbaa6cf came after it (cycle 5194)
   link resets in traffic: 8 rows lost

With the committed adapter::

   link reset 1 in traffic, fall at an edge, which misses it: beats at edges 1 to 3 after it 1 1 1, 4 credits forgotten, 0.990 beats a cycle after it
   link resets in traffic: 0 rows lost

``tests/banks/run.sh`` builds the same bench at eight banks, which the
sign-off runs cannot set, and the test passes there too (``resets: PASS``).
The egress model with the old rule fails its new delivery invariant in eight
edges, and with the contract it passes (figures in *Protocol models*).

A second injection for another bank
-----------------------------------

The arm pulse went only to the addressed bank, and a bank kept its
injection until it wrote the word. A second ``INJECT`` write for bank q
never reached bank p, whose injection stayed pending. The core side now
keeps the bank named by the last write with ``ARM`` set and drives each
bank a select level (``ctl_inject_select``, a new bank input). A bank drops
a pending injection while its level is low, even while its clock is stopped.

Run ``errors``, ``INJECT`` armed for bank 0, then for bank 5, then two
updates to a row in each. On commit 76ca7e7::

   BENCH FAIL: ERR_CORRECTED after an injection armed twice reads 00000002, expected 00000001
   BENCH FAIL: ERR_LOG after an injection armed twice reads 80070060, expected 850700d8

On commit 5dbcc87 the run passes with one correction, logged at bank 5.

The held APB answer in a core reset
-----------------------------------

The answer register of the core-side handshake had no reset term, and the
core rewrote it with the error from the second edge of a core reset, while
the APB side could still take it with its own view of the reset not yet
asserted. It is now written only while the core is out of reset, so the
error replaces the answer at the release, where the 18-cycle minimum of
``core_rst_n`` applies. A delay-free simulation cannot show a mixed capture,
so the unit bench of ``ere_core_regs`` fails when ``read_data`` or
``read_error`` changes while ``rst_n`` is low and the request is high. On
commit 76ca7e7, at every seed::

   FAIL cycle 191778: answer changed in reset with the request high: read_data 0xc20600f3 to 0x00000000, read_error 0 to 1

On commit 5dbcc87 seeds 1 to 3 pass.

Before and after
----------------

=====================================  ========================  ========================
Case                                   Before                    After
=====================================  ========================  ========================
Rows lost in four link resets, 6 banks 8 (adapter of the old      0
                                       rule)
Same, 8 banks                          not run                   0
``ERR_CORRECTED``, ``ERR_LOG`` bank    2, bank 0                 1, bank 5
Answer changes inside a core reset     yes, at every seed        no
Bench runs, total time                 17.1 s                    18.6 s
=====================================  ========================  ========================

Not checked: the second injection with the first bank's clock stopped (no
short sequence leaves an injection pending in a bank that then stops), and
the two other cases at eight banks. A mixed capture of the APB answer cannot
be simulated, so that case rests on the unit check and on reading the RTL.
