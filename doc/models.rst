Protocol models
===============

Two Murphi models check the two protocols of the engine that simulation
covers worst, because they fail only on rare timings. The bank model follows the bank's
read-modify-write pipeline edge by edge, with forwarding, eviction claims,
upsets in the SRAM words and the recovery that squashes, corrects or loses,
and replays. The egress model follows the credits between the engine and the
die-to-die adapter through link resets, core resets and flushes. Both are
checked with rumur, which turns a model into a C program that searches every
reachable state. ``make model`` builds and runs them, and ``make
model-mutants`` shows that each fails on a deliberately wrong rule.

Both models are written at the register level. Every rule except the bank's
upset is one rising edge of ``core_clk``, and every register is loaded from
the values before the edge. The surroundings (the top for the bank, the banks
and the adapter for the egress) choose freely at each edge within the
interface rules, such as credits and one grant a cycle, so every order and
timing of requests is explored.

Bank pipeline
-------------

``model/bank_pipeline.m`` holds one protection block of one bank. The stages
are those of *Embedding-gradient reduce engine: specification*, Data flow, counted
from the issue edge t.

=====  ======  ====================================================================
Edge   Stage   Modelled work
=====  ======  ====================================================================
t      B1      issue against the reservation shift register, the same-bucket spacing
               rule and the eviction claims, with the forwarding select
t+1    R       SRAM read, or nothing used for a forwarded row
t+2    C       parity check, tag compare; key and valid of a forwarded row come from
               the A2 register (spacing 3) or the A3 register (spacing 4)
t+3    A1      operand mux from the SRAM read, the A3 register (spacing 3) or the
               write-stage copy (spacing 4); add, eviction into the buffer, FIFO entry
               freed and ``upd_credit``
t+4    A2      carried
t+5    A3      result register
t+6    W       SRAM write, check bits updated by H(old) ^ H(new), write-stage copy loaded
=====  ======  ====================================================================

Around the pipeline the model has the input FIFO with its free and read
pointers (held relative to the free pointer, which changes nothing but the
state count), the eviction buffer with ``evt_avail`` and the pin register of
``evt_grant``, the flush sweep, the recovery sequencer, and on the top side
the distributor's credits, the arbiter's row count and grant register, and
the flush sequencer with its three ignored cycles. An upset may flip any one
bit of any stored word between any two edges, at most once in a word until
that word is written again.

Data is cut down to two bits. A row starts at 0, and an update with gradient
0 adds one modulo 4 while gradient 1 maps s to 3 - s. These two maps generate
the symmetry group of a square. Neither has a fixed point and they do not
commute, so a lost, doubled or swapped update always changes the sum.
Gradients alternate with the acceptance number. Parity and Hamming check bits
are computed over the two data bits exactly as in the design (data bit 0 at
position 3, bit 1 at position 5), so a syndrome of 0, 3 or 5 names the
parity bit or a data bit, and any other value names nothing.

As ghost state, each row carries the set of updates it holds, and each update
records whether it left in a row or was lost. The model checks:

* A row that leaves holds at least one update, only updates of its own key
  that have not yet ended, and every earlier update of that key that has not
  ended. Its sum equals those updates added in acceptance order.
* An update is added only to a row whose updates are all older.
* In a quiet bank every update that has not ended is held by exactly one row,
  a row is valid exactly when it holds updates, and its stored sum matches
  them (with any pending upset undone).
* The check bits of each SRAM equal the XOR of H over the block's words, with
  any pending upset undone. Only the recovery's loss and rebuild steps are
  exempt.
* At flush done no update is left in the bank and no row is valid.
* The FIFO and the eviction buffer never overflow, every SRAM access has its
  reserved slot, no same-bucket pair issues five cycles apart, and a
  correction writes back exactly the word that was stored before the upset.
* From every state the bank can reach a state with FIFO, pipeline, recovery
  and eviction buffer empty and no flush running (a rumur liveness property).

Ten cover properties (repeat hits forwarded from A3 and from the write copy,
an eviction of a forwarded row, squashes of an update and of a sweep, a
correction, a loss, a full FIFO, an update waiting for a claim, a completed
flush) must each be reached, or the run fails.

=============================  ================  ==============
Quantity                       Design            Model
=============================  ================  ==============
Buckets in a block             32                2
Keys                           any               3, two share bucket 0
SRAMs                          9                 2 (key, one lane)
Data bits per word             33 or 32          2
Check bits per SRAM and block  6                 3
Input FIFO entries             8                 2
Eviction buffer entries        6                 2
Accepted updates per run       unbounded         4
Upsets per run                 unbounded         2
=============================  ================  ==============

Egress link
-----------

``model/egress_link.m`` holds the top's egress path and its neighbours: two
banks with their eviction buffers, ``evt_avail``, pin grant and output
register, the arbiter with its per-bank counts and staging reservations, the
three-cycle path from grant to staging queue, the egress register, the credit
count and ``eg_credit`` input register, the two-flop synchronizers of
``core_rst_n`` and ``eg_rst_n``, the flush sequencer, and the adapter. Rows
carry no data here, only their number matters.

The first flop of the ``eg_rst_n`` synchronizer can miss a change of the port
at the first edge after it and take it at the next, as any flop that samples
an asynchronous input can. The model makes this a free choice at every such
edge, so a fall and a rise are each taken at the first or the second edge.
The ``core_rst_n`` synchronizer samples its port cleanly.

The adapter keeps to the link reset contract of *Interface of the reduce
engine*, section Link reset. It takes every beat, also at the edges after it
asserts ``eg_rst_n``, and passes its oldest row on whenever it chooses. Each
row passed on returns one credit, except rows taken before the fall or at the
first three edges after it, which return none. When the adapter asserts
``eg_rst_n`` it forgets the credits it still owes. It releases the port after
the minimum low time, but only once it has room for ``EGRESS_CREDITS`` rows
beside the rows it holds, and a release at the minimum low time also keeps
room for a beat at the third edge. With a credit count of 2 and four entries,
for example, it can release at the second edge after the fall while it holds
one row, and at a later edge while it holds two.

The checks are:

* Every row made is passed on by the adapter exactly once or discarded by a
  core reset. The model counts the rows that have gone either way and checks
  that with the rows in the engine and in the adapter they add up to the rows
  made.
* A beat comes at the third edge after ``eg_rst_n`` falls at the latest,
  unless the link reset has ended. The adapter never holds more rows than its
  entries, nor more credited rows than ``EGRESS_CREDITS``.
* While the port is open, the rows the adapter holds plus the count plus the
  credits on their way back never exceed the adapter's entries, so every beat
  that the count allows finds room.
* While the link is out of reset, the count plus the adapter's credited rows
  plus the credits on their way back equals ``EGRESS_CREDITS``. A beat never
  leaves with a zero count and no credit raises the count above
  ``EGRESS_CREDITS``.
* The staging queue never overflows, a bank is granted only when it holds a
  row, and ``ctl_flush`` never reaches a bank that is still sweeping.
* At flush done no row is left in a bank, on its way or in the staging queue
  or egress register.
* No state is stuck, and from every state a pending flush can complete and
  the egress can drain with every row passed on and every credit back at the
  engine (rumur liveness properties).

Eight cover properties (a completed flush, a beat taken in the link reset
window, a beat at the third edge after a release at the minimum low time, the
egress register held by a link reset, the arbiter waiting for a staging
entry, rows discarded by a core reset, credits returned during a core reset,
a link reset during a flush) must each be reached. The third needs the
synchronizer to miss the fall.

==================  =============  =====
Quantity            Design         Model
==================  =============  =====
``EGRESS_CREDITS``  16             2
Adapter entries     at least 16    4
Staging entries     6              2
Banks               6 to 8         2
Eviction buffer     6              2
Rows per run        unbounded      3
Core resets         unbounded      1
Link resets         unbounded      2
==================  =============  =====

Runs
----

Safety properties are checked at the sizes above. rumur proves liveness on
one thread after the search, which at those sizes took 775 s for the bank, and
466 s for the egress even with a single link reset (532,234 states, no error),
so ``make model`` proves the drain properties at reduced sizes instead. The
bank needs two of them, one with room for an update to wait for a claim (three
updates and a FIFO of three) and one with room for a lost row (two upsets). The
egress needs two as well, both with one link reset: three rows without a core
reset, and two rows with one. A further bank run allows three upsets, which is
what it takes for an upset to strike while a recovery runs. Every run uses four
threads and a limit of 300 s. A drain run leaves out the cover properties that
its size cannot reach.

=========================  ===========================================  ==========  ======
Run                        Size                                         States      Time
=========================  ===========================================  ==========  ======
bank_pipeline              as above, no liveness                        9,948,050   66 s
bank_pipeline_drain        3 updates, FIFO of 3, 1 upset                298,118     16 s
bank_pipeline_drain_loss   2 updates                                    348,692     17 s
bank_pipeline_upsets       2 updates, 3 upsets, no liveness             1,583,284   9 s
egress_link                as above, no liveness                        1,246,467   80 s
egress_link_drain          1 link reset, no core reset                  77,525      51 s
egress_link_drain_core     2 rows, 1 link reset                         134,704     127 s
=========================  ===========================================  ==========  ======

The bank times are from one run of ``make model`` on the project's 15-core
machine, which took 293 s in all. The egress times are from one run of its
three checks on the same machine, which took 265 s while a layout run used
about half of the cores. Generating and compiling a verifier adds about 7 s
to each run.

``make model-mutants`` runs each model once with a rule that is known to be
wrong, and passes only if both fail. The bank takes its spacing-4 operand from
the A3 register instead of the write-stage copy. Its shortest counterexample
(9 edges) writes a second update to the same bucket four cycles after the
first and reads the A3 register, which by then holds no operation. The egress
sets the credit count on a core reset. Its counterexample (9 edges) sends one
row at the edge where a core reset takes hold, then sets the count back to two
while the adapter still holds that row, which leaves three credits in a loop
of two.

Rules settled by the models
---------------------------

The specification leaves the following open, and the models use the rule in
the first column. Where the second column is filled in, a run with the other
reading was made, and it shows what happened.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Rule
     - With the other reading
   * - The old word for H(old) is the row chosen by the forwarding select
       (SRAM read, A3 register or write-stage copy), taken before the +0 of a
       miss.
     - Taking the adder operand, an update that evicts a forwarded row
       updates the lane check bits with H(0) instead of H(old sum), and the
       check bits no longer describe the block (11 edges).
   * - Every word that a non-forwarded update reads is parity-checked, lanes
       included, also when the row is empty.
     - An upset in a lane of an empty row is not seen by the update that
       misses into it, and H(old) of the flipped word corrupts the check bits
       (8 edges and the upset).
   * - The syndrome is the stored check bits XOR H of every word of the SRAM
       read by the recovery, the failing word included.
     - XORing only words with good parity yields H of the failing word's true
       data, and the correction writes a wrong word (10 edges and the upset).
   * - ``ctl_idle`` is loaded from the state after its edge, so an update
       written into the FIFO at that edge keeps it low.
     - Loaded from the state before the edge, a flush requested in the cycle
       of the last update starts the sweep while that update still waits for
       its bucket. The sweep passes the bucket first, and flush done finds the
       update still in the bank (17 edges).
   * - A word that fails parity during the rebuild read loses its row too, and
       the rebuild starts again.
     - The rebuild folds the flipped word into the check bits, and the
       check-bit property fails (14 edges and three upsets, the last one
       during the rebuild). A later recovery would find a syndrome of 0 for
       that word and correct only its parity bit.
   * - The sweep keeps two pointers: the issue pointer advances at issue, the
       commit pointer when a sweep leaves C without error, and a squash sets
       the issue pointer back to the commit pointer.
     - One pointer that advances only at C cannot issue a bucket every two
       cycles.
   * - Corrections are written before lost rows are cleared, and the rebuild
       reads every SRAM of the block.
     - With the corrections written after the clearing, a corrected key word
       makes a lost row valid again with no updates in it (23 edges and three
       upsets).
   * - The squash acts at the edge after the failing operation enters C. It
       removes the operations in C, R and B1 and blocks issue at that edge.
       Squashed operations keep their reserved write slots. The recovery
       starts when no operation is in flight.
     -
   * - Claims are the eviction buffer entries plus the operations in B1 and R
       plus one in C that evicts.
     -
   * - A sweep issues ahead of an update waiting in the FIFO.
     -
   * - ``ctl_flush_done`` rises when the commit pointer has passed the last
       bucket, no operation is in flight, the recovery is idle and the
       eviction buffer was empty before the edge.
     - Without the in-flight condition it still holds, but only because the
       grant loop (4 edges) outlasts the last sweep's write (3 edges after C).
   * - The egress register is loaded only while the count, plus a credit in
       the ``eg_credit`` input register, less the beat now on the port is
       above zero, and never while the link reset lasts.
     - Loading while the count is above zero, and spending the credit when
       ``eg_valid`` is high, loads a row behind the beat that spends the last
       credit. That row goes out with no credit left, and the adapter holds
       three credited rows against two credits (13 edges).
   * - A beat spends its credit when ``eg_valid`` is high at the port, after
       the gating by both synchronized resets.
     - Counting the egress register before the gating loses a credit each
       time a core reset closes the port under a loaded register (8 edges).
   * - The egress register keeps its row while a link reset closes the port.
     - Clearing it loses a row, which the interface rules out (8 edges).
   * - ``eg_rst_n`` stays low for at least two ``core_clk`` cycles. The
       adapter takes every beat, returns no credit for rows taken before the
       fall or at the first three edges after it, and releases the port only
       with room for ``EGRESS_CREDITS`` rows beside those it holds, counting
       a beat that can still come at the third edge.
     - An adapter that discards the beats at those edges loses their rows,
       because the engine never sends a row again (8 edges). One that credits
       a beat at the third edge creates a credit when the first edge misses
       the fall (9 edges), and passes if the synchronizer never misses.
       Releasing without room for that beat lets the count promise more rows
       than the adapter has room for (14 edges, two link resets).
   * - A bank's ``ctl_flush_done`` rises from its buffer state before the
       edge, and the sequencer waits for the staging queue only after every
       bank is done.
     -
   * - The flush sequencer ignores ``ctl_flush_done`` for three cycles.
     - In the egress model two cycles still pass and one fails, so the rule
       has one cycle of margin.

What the models leave out
-------------------------

Neither model has arithmetic, the hash or the distributor's age rule, and
neither has initialization after reset, bank enables, the owner map, APB or
scan. The bank model has one block, one lane and three keys, so it cannot see
a hazard that needs two blocks, two lanes that disagree, or more than two
evictions in flight. It puts the FIFO write in the cycle the credit is taken,
which shortens the credit loop of the design by one cycle. Upsets strike
stored words only, not flops, and at most two per run (three in the small
run), so two upsets in one word, which parity cannot detect, never happen.
``make model`` proves the drain property at three updates with one upset and
at two updates with two, not at four with two.

The egress model counts rows and credits but carries no row contents, so the
order of rows is not checked here (the bank model checks it within a bank).
For the same reason a lost row and a doubled row in one run would cancel in
the count, although the model has no path that copies a row. Three rows
cannot fill four adapter entries, so the adapter's overflow check cannot fail
at this size, and the room check above stands in for it. The banks' sweeps
and the emptying of the ingress queues are single choices of the
surroundings. Resets are bounded to one core reset and two link resets per
run, and ``make model`` proves the drain properties with one link reset, and
with a core reset only at two rows.
