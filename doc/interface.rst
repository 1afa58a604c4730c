Interface of the reduce engine
==============================

The engine ``ere`` is seen from outside through two ingress streams on the
west edge, one egress stream on the east edge, an APB register port on the
south edge, scan, and three clock or reset groups. This page gives what a
user and a testbench can see at those ports and registers. The inside of the
engine is described in *Embedding-gradient reduce engine: specification*.

Parameters
----------

==================  =======  ===========================================================
Parameter           Default  Meaning
==================  =======  ===========================================================
``BANKS``           6        number of bank partitions, 6 to 8
``EGRESS_CREDITS``  16       credits held by the egress port after a link reset
==================  =======  ===========================================================

Top-level ports
---------------

============================  =====  =================  ======  ==========================================
Port                          Dir    Width              Edge    Function
============================  =====  =================  ======  ==========================================
``core_clk``                  in     1                  south   core clock, 1.25 ns
``core_rst_n``                in     1                  south   core reset, asynchronous, active low
``in0_valid``, ``in1_valid``  in     1                  west    update offered
``in0_ready``, ``in1_ready``  out    1                  west    update taken at this edge if valid
``in0_key``, ``in1_key``      in     32                 west    row-chunk key
``in0_grad``, ``in1_grad``    in     128                west    eight BF16 gradients, lane i in bits 16i+15:16i
``eg_valid``                  out    1                  east    one row this cycle
``eg_key``                    out    32                 east    row key
``eg_sum``                    out    256                east    eight FP32 sums, lane i in bits 32i+31:32i
``eg_pkg``                    out    3                  east    owning package
``eg_credit``                 in     1                  east    one credit returned per cycle high
``eg_rst_n``                  in     1                  east    link reset from the adapter, asynchronous, active low
``apb_clk``                   in     1                  south   APB clock, 10 ns, asynchronous to ``core_clk``
``apb_rst_n``                 in     1                  south   APB reset, asynchronous, active low
``apb_psel``                  in     1                  south   APB select
``apb_penable``               in     1                  south   APB enable
``apb_pwrite``                in     1                  south   APB write
``apb_paddr``                 in     12                 south   byte address, bits 1:0 ignored
``apb_pwdata``                in     32                 south   write data
``apb_prdata``                out    32                 south   read data
``apb_pready``                out    1                  south   transfer ends
``apb_pslverr``               out    1                  south   transfer ends with an error
``apb_irq``                   out    1                  south   interrupt, level, ``apb_clk`` domain
``scan_en``                   in     1                  south   scan shift enable
``scan_in``                   in     4+4·BANKS          south   chain inputs; 0 to 3 top, then four a bank
``scan_out``                  out    4+4·BANKS          south   chain outputs, same order
============================  =====  =================  ======  ==========================================

All data ports are sampled and driven on the rising edge of their clock.
The ingress and egress ports belong to ``core_clk`` and the APB ports to
``apb_clk``. Every output is driven by a flop, except ``in0_ready``,
``in1_ready``, ``eg_valid``, ``apb_prdata``, ``apb_pready`` and
``apb_pslverr``, which come from flops gated by the synchronized resets
described below, and ``scan_out``, which is tied low in the RTL until the
flow stitches the chains.

Ingress streams
---------------

Each stream is a valid/ready interface. An update is accepted at a rising
edge of ``core_clk`` where ``inN_valid`` and ``inN_ready`` are both high.
``inN_ready`` comes from a flop and can fall without a transfer. A source
may hold or withdraw ``inN_valid`` as it likes; only accepted updates count.

An update carries a 32-bit key and eight BF16 gradients. Gradient i is added
to lane i of the row that holds the key. Both streams can offer any key,
including the same key in the same cycle.

``inN_ready`` is low:

* while the core is in reset, and until every enabled bank has finished its
  initialization after that reset,
* from the start of a flush until the flush is done,
* while the stream's own queue has no room,
* from the 96th edge after the other stream accepted an update up to the
  edge after that update leaves that stream's queue, both included (the age
  limit).

Order of additions
~~~~~~~~~~~~~~~~~~

Updates are numbered by acceptance: by cycle, and in one cycle stream 0
before stream 1. The updates to one row are added in that order. Updates to
different rows may be added in any order. The floating-point sum therefore
depends only on the accepted sequence, never on back-pressure inside the
engine. For example, with a row holding 1.0, the sequence +2^24 on stream 0 at
cycle 11 and -2^24 on stream 1 at cycle 12 gives 0.0, whatever else is
waiting, because 1.0 + 2^24 rounds to 2^24.

Arithmetic
~~~~~~~~~~

Each lane adds in IEEE 754 binary32 with round to nearest even:

* a BF16 gradient is widened exactly (its 16 bits become the upper half of a
  binary32 word),
* a subnormal input (gradient or stored sum) is replaced by zero of its sign,
* a result whose magnitude is below 2^-126 is replaced by zero of its sign.
  Such a result is always exact, since both operands are multiples of
  2^-149,
* an exact zero sum is +0, unless both operands are -0,
* any NaN operand, or infinities of opposite sign, give the quiet NaN
  ``0x7FC00000``,
* overflow gives infinity of the result's sign.

A row that is created by an update starts from +0 in every lane, so its first
sum is the widened gradient (or +0 for a subnormal or -0 gradient: -0 + +0 is
+0).

Egress stream
-------------

A row leaves as one beat: ``eg_valid`` high for one cycle with ``eg_key``,
``eg_sum`` and ``eg_pkg``. There is no ready, and the adapter must take every
beat. The engine sends only while it holds a credit. It spends one credit for
each beat and gets one back for each cycle in which ``eg_credit`` is high.
After a link reset it holds ``EGRESS_CREDITS`` credits. The adapter must
return a credit only for a beat it has taken. The output bits other than
``eg_valid`` have no meaning while ``eg_valid`` is low.

``eg_pkg`` is entry ``(eg_key >> OWNER_SHIFT) & 63`` of the owner map (bits
above 31 read as zero), as the map stands when the row enters the staging
queue, a few cycles before it leaves.

A row leaves when a colliding key evicts it or a flush drains it. Rows from
one bank leave in the order in which they were evicted. The order between
banks is free. A key can leave more than once: each beat carries the sum of
the updates accepted for that key since its previous beat.

``eg_valid`` is low while the core is in reset and while the link is in
reset. The credit count and the ``eg_credit`` input belong to the link. Only
``eg_rst_n`` sets the count to ``EGRESS_CREDITS``, and it keeps counting
through a core reset alone.

Link reset
~~~~~~~~~~

The adapter resets the link with ``eg_rst_n``. The engine decides which
beats are sent, and the adapter follows it:

* Every edge at which ``eg_valid`` is high carries one beat, and the adapter
  takes it, also at the edges after it asserts ``eg_rst_n``. No beat is sent
  again. A row that has not been shown waits in the staging queue or the
  egress register through the link reset, so no row is lost or sent twice,
  whatever the phase of ``eg_rst_n``.
* After ``eg_rst_n`` falls, beats can still come at the first three edges
  (at the first two unless the first edge misses the fall). From then on
  ``eg_valid`` stays low until the link reset has ended, at the second or
  third edge after ``eg_rst_n`` rises.
* While the link reset lasts, the engine holds its credit count at
  ``EGRESS_CREDITS``, and credits returned meanwhile are lost. After it the
  count goes on from ``EGRESS_CREDITS``. Once the adapter has asserted
  ``eg_rst_n``, it returns no credit for a beat taken before the fall or at
  the first three edges after it, since the credits still owed then are
  forgotten. It returns one credit for each later beat, which can only come
  after the link reset has ended.
* When the adapter releases ``eg_rst_n``, it must have room for
  ``EGRESS_CREDITS`` beats besides any beats from those first three edges
  that it still holds. The third can arrive after a release at the minimum
  width.

Resets
------

Each reset port is synchronized to its own clock before it is used. The
synchronized reset changes at the second rising edge after the port changes,
for assertion and release alike, or at the third if the port changes so close
to the first edge that this edge misses it. From that edge the ports of the
domain are closed, and the logic is reset at the edges that follow. The same
signal resets the logic and closes the ports, so a port never takes a transfer
into logic that is in reset. A transfer taken before the synchronized reset
falls belongs to the logic before the reset, and a core reset then discards
it.

==============  ============  ===================================================================
Reset           Clock         Effect of this reset alone
==============  ============  ===================================================================
``core_rst_n``  ``core_clk``  Discards every sum and every update in flight, including rows in the
                              staging queue. Returns the owner map, ``OWNER_SHIFT``, bank enables,
                              error counters, error log, interrupt status and injection to their
                              reset values. ``inN_ready`` and ``eg_valid`` are low during the reset.
                              After it every bank initializes (about 260 cycles), and then ingress
                              opens. APB accesses to core-side registers end with ``apb_pslverr``,
                              and an access whose setup phase falls within four ``apb_clk`` cycles
                              after ``core_rst_n`` rises can still end that way. The egress credit
                              count is kept.
``apb_rst_n``   ``apb_clk``   Resets the APB-side logic and abandons an access in flight, and a
                              write in that access may or may not take effect. ``apb_pready`` is
                              low until the APB logic has left reset. The core keeps running,
                              core-side registers keep their values, and ``apb_irq`` keeps
                              following the core's level. This is the APB bus reset (AMBA's
                              ``PRESETn``) and must also reset the master, so no transfer is held
                              or started while it is low.
``eg_rst_n``    ``core_clk``  Holds the credit count at ``EGRESS_CREDITS`` and ``eg_valid`` low
                              while it lasts. Rows wait in the staging queue or the egress
                              register, and none is lost or sent twice (see Link reset).
==============  ============  ===================================================================

Each reset port must stay low for at least the time below.

==============  ========================
Reset           Minimum low time
==============  ========================
``core_rst_n``  18 ``core_clk`` cycles
``apb_rst_n``   2 ``apb_clk`` cycles
``eg_rst_n``    2 ``core_clk`` cycles
==============  ========================

Every width allows for the first edge missing the fall, so the logic can be
reset at one edge fewer than the width. One edge resets the APB and link
logic fully. The banks take the core reset two edges after the rest of the
core, which ignores their outputs only while its own reset lasts, so the core
logic needs two reset edges. The core holds its last answer to the APB side
unchanged through a core reset and can replace it with an error only as it
leaves reset. The core reset must therefore outlast the two ``apb_clk``
cycles in which the APB side can still take an answer that it saw before the
reset. With one ``core_clk`` cycle for a lost edge and one for the capture
window, that is two ``apb_clk`` cycles and two ``core_clk`` cycles, or 18
``core_clk`` cycles at the nominal clocks.

A core-side access that the core has not answered when it enters reset ends
with ``apb_pslverr``, and one that it answered just before can end with that
answer. A write in it may or may not have taken effect, and is then undone by
the reset in any case.

In scan shift (``scan_en`` high) every reset synchronizer is bypassed, so the
reset ports act directly on the logic.

APB port
--------

The APB port follows AMBA APB (version 2.0 with ``pready`` and
``pslverr``). A transfer ends at the edge where ``apb_psel``,
``apb_penable`` and ``apb_pready`` are high. ``apb_pstrb`` and ``apb_pprot``
are not provided: every write is a whole word. An access to an address not in
the table below, a write to a read-only register, or an access to a core-side
register while the core is in reset (as bounded under Resets), ends with
``apb_pslverr`` and changes nothing. Core-side registers take about four
``apb_clk`` cycles because they cross to the core clock and back; APB-side
registers answer in the first access cycle.

``apb_irq`` is high while any bit of ``IRQ_STATUS`` that is also set in
``IRQ_ENABLE`` is high, synchronized to ``apb_clk``.

Register map
~~~~~~~~~~~~

=======  ==================  ======  ======  ==========================================================
Offset   Name                Access  Side    Reset
=======  ==================  ======  ======  ==========================================================
0x000    ``ID``              RO      APB     ``0x45524501``
0x004    ``CONFIG``          RO      APB     ``BANKS`` in bits 3:0, ``EGRESS_CREDITS`` in bits 12:8
0x008    ``CONTROL``         WO      core    0
0x00C    ``STATUS``          RO      core    see below
0x010    ``BANK_ENABLE``     RW      core    all ``BANKS`` bits set
0x014    ``BANK_ACTIVE``     RO      core    all ``BANKS`` bits set
0x018    ``OWNER_SHIFT``     RW      core    0
0x01C    ``IRQ_STATUS``      RW1C    core    0
0x020    ``IRQ_ENABLE``      RW      core    0
0x024    ``ERR_CORRECTED``   RW      core    0
0x028    ``ERR_LOST``        RW      core    0
0x02C    ``ERR_LOG``         RW      core    0
0x030    ``INJECT``          RW      core    0
0x034    ``CREDITS``         RO      core    ``EGRESS_CREDITS`` after a link reset
0x100    ``OWNER_MAP[0]``    RW      core    0
...      ...                 ...     ...     ...
0x1FC    ``OWNER_MAP[63]``   RW      core    7
=======  ==================  ======  ======  ==========================================================

Bits not named below read as zero and ignore writes.

``CONTROL``
   Bit 0 ``FLUSH``: writing 1 starts a flush, unless one is running. Reads as
   zero.

``STATUS``
   Bit 0 ``INIT_DONE``: every enabled bank has initialized since the last core
   reset. Bit 1 ``FLUSH_BUSY``: a flush is running. Bit 2 ``FLUSH_DONE``: a
   flush has completed since the last core reset.

``BANK_ENABLE``
   Bit b enables bank b. A write takes effect at the end of the first flush
   that completes after it, a running one included. Every bucket is empty
   then, so no row is stranded in a bank that stops. With all bits clear,
   the change is refused and ``BANK_ACTIVE`` keeps its value at that flush.

``BANK_ACTIVE``
   The enables in force. A disabled bank receives no update and its clock is
   stopped.

``OWNER_SHIFT``
   Bits 4:0. The first key bit of the owner-map index.

``IRQ_STATUS``
   Bit 0 ``CORRECTED``: a word was corrected. Bit 1 ``LOST``: a row was lost
   to an uncorrectable error. Bit 2 ``FLUSH_DONE``: a flush completed. Each
   bit is set by its event and cleared by writing 1. An event in the cycle
   in which a write of 1 takes effect wins, so the bit stays set.

``IRQ_ENABLE``
   The same bits; a set bit lets its status bit raise ``apb_irq``.

``ERR_CORRECTED``
   Bits 15:0: words corrected since the last clear, held at ``0xFFFF``. Any
   write clears it.

``ERR_LOST``
   Bits 15:0: rows lost since the last clear, held at ``0xFFFF``. Any write
   clears it.

Both counters take every event of every bank, several in one cycle where
banks report together, and a count that would pass ``0xFFFF`` stops there.
Events in the cycle in which a clearing write takes effect are counted after
the clear, so the counter then reads their number. Each event sets its
``IRQ_STATUS`` bit whether or not its counter is held.

``ERR_LOG``
   The first error event since the last clear. Bit 31 ``VALID``, bit 30
   ``LOST`` (1 for a lost row, 0 for a corrected word), bits 26:24 the bank,
   bits 19:16 the SRAM (0 the key SRAM, 1 to 8 lanes 0 to 7), bits 7:0 the
   bucket. Any write clears it. Where banks report in one cycle, the
   lowest-numbered bank is logged, and an event in the cycle of the clear is
   logged after it.

``INJECT``
   Bit 31 ``ARM``, bits 26:24 the bank, bits 19:16 the SRAM, bits 5:0 the bit
   (0 to 33). While armed, the next word written to that SRAM of that bank by
   an update, a sweep or a correction has that bit inverted; the check bits
   are updated as if it had not been, so the word then holds exactly one bit
   in error. ``ARM`` clears itself when the word is written. An injection
   for an inactive bank waits until the bank is active again. A write with
   ``ARM`` set withdraws an injection that any other bank holds and has not
   yet used. A write with ``ARM`` clear reads back as written, although an
   injection that has reached an active bank stays pending. A bank number of
   ``BANKS`` or more is never used, so ``ARM`` then stays set. Bit 32 of a
   lane word is its parity and bit 33 is unused, so inverting lane bit 33
   has no effect.

``CREDITS``
   Bits 5:0: the egress credit count. It reads ``EGRESS_CREDITS`` while a
   link reset lasts.

``OWNER_MAP[i]``
   Bits 2:0: the package that owns keys whose index is i. The reset value of
   entry i is ``i & 7``.

Flush
-----

Writing ``CONTROL.FLUSH`` closes both ingress ports at once. The engine
sends every update that it has accepted to its bank, waits until each bank has
written all of them, and then sweeps every enabled bank. A sweep reads the
buckets of its bank in order from 0 to 255, sends each valid row to egress
and leaves the bucket empty. A bank's swept rows therefore leave in bucket
order, after the rows that collisions evicted before the sweep. When every
bank has swept, every eviction buffer and the staging queue are empty and the
last row has left the egress port, ``STATUS.FLUSH_BUSY`` falls,
``STATUS.FLUSH_DONE`` and ``IRQ_STATUS.FLUSH_DONE`` rise, pending bank enables
take effect, and ingress opens. A flush with no credits left waits for
credits. A second flush right after the first sends nothing.

Error protection
----------------

Every stored word carries a parity bit, and each block of 32 buckets keeps
six shared check bits per SRAM (the parity-sharing scheme of *Reducing the
Cost of Single Error Correction With Parity Sharing*, Section III). A word
whose parity fails is corrected if it is the only failing word of its block
in its SRAM; the correction is counted in ``ERR_CORRECTED`` and flagged in
``IRQ_STATUS.CORRECTED``, and the sums are as if no error had happened. If
two or more words of one block of one SRAM fail, each row that holds a failing
word is lost: it is written empty, its updates are gone, and ``ERR_LOST``
counts it. An even number of flipped bits in one word is not detected.

A failing word is found when an update or a flush sweep reads it. The bank
then rereads the block in all nine SRAMs and decides from that scan, SRAM by
SRAM, whether to correct or to lose. A word whose upset lands during the scan
counts with the others if the scan has not yet read it. When a block is lost, a second pass
writes empty every row whose word fails parity at that pass, including a
word upset after the scan, and rebuilds the check bits from what the block
then holds, leaving the emptied rows out. Each such row is counted in
``ERR_LOST`` and reported. The second pass runs from the block's lowest
bucket, so lost events come in bucket order, and where the recovery corrects
nothing, a cleared ``ERR_LOG`` names the lowest lost bucket. An upset in a
word that the scan or the second pass has already read stays until an update
or a sweep reads that word, which starts a recovery of its own.

Where requests meet
-------------------

=============================================  ================================================================
Case                                           Outcome
=============================================  ================================================================
Same key on both streams in one cycle          Both are added, stream 0 first.
Same key on both streams, one stream stalled   Added in acceptance order (see Order of additions).
Repeat hits on one row, back to back           Added in acceptance order. A bank takes one update to a single
                                               row every three cycles.
Two keys in one bucket                         The later update evicts the row of the earlier key, which leaves
                                               with all of its updates so far; the later key starts from +0.
Flush against traffic                          Updates accepted before the flush write are added and drained
                                               by it. Ingress stays closed until the flush is done.
Flush written while a flush runs               Ignored.
``BANK_ENABLE`` written during traffic         Takes effect at the end of the first flush that completes after
                                               it, a running one included.
``OWNER_MAP`` written during traffic           A row takes the entry in force when it enters the staging queue.
                                               The order against rows in flight is free.
APB access against core reset                  Ends with ``apb_pslverr``; see Resets.
Upset in a block under recovery                Judged by when the recovery reads it; see Error protection.
``eg_credit`` against core reset               Counted; the credit count belongs to the link.
``eg_credit`` against link reset               Lost. The count holds ``EGRESS_CREDITS`` while the reset lasts.
Error in a row that a flush is draining        Corrected first; the row leaves with the corrected sums.
Injection armed twice                          The second write replaces the first if it was not yet used,
                                               for the same bank or another.
=============================================  ================================================================
