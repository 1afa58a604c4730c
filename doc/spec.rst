Embedding-gradient reduce engine: specification
================================================

The engine takes two streams of row updates from the tensor clusters, adds
updates that hit the same row-chunk key into FP32 sums held in SRAM, and
sends a row to the die-to-die adapter when a colliding key evicts it or a
flush drains it. One engine sits on each compute die, four dies to a package,
so duplicate updates are combined on the die before they cross to the package
that owns the row.

It is built on ASAP7 at 800 MHz (1.25 ns at SS, 0.63 V, 100 C) as two levels.
The top level ``ere`` hashes, distributes, arbitrates and holds the control
registers. The bank partition ``ere_bank`` is hardened once and placed
``BANKS`` times. Each bank owns 256 buckets in nine 256x34 single-port SRAMs
(``fakeram7_256x34``). With six banks, the count set by the first synthesis,
the engine holds 1,536 rows in 54 SRAMs.

What is seen at the ports and registers is given in *Interface of the reduce
engine*. This page describes how the engine is built.

Levels and sizes
----------------

=========  ============  =========  ===========  ================  ===============================
Level      Module        Placed     Plan         First synthesis   Sign-off configuration
=========  ============  =========  ===========  ================  ===============================
Top        ``ere``       once       18,000       17,997            ``signoff/ere.toml``
Bank       ``ere_bank``  ``BANKS``  25,000       44,889            ``signoff/ere_bank.toml``
=========  ============  =========  ===========  ================  ===============================

``BANKS`` is a parameter of ``ere`` only, from 6 to 8. The bank has no
parameter that the top overrides. After the first synthesis of both levels,
``BANKS`` is set to the value whose total (top plus ``BANKS`` banks) lies
nearest 218,000 cells. The bank came out at 44,889 cells against the plan's
25,000, mostly in the input FIFO (7,474), the eviction buffer (6,210), the
protection unit (5,980) and eight lanes of about 2,300 each. Six banks give
about 287,000 cells, seven 332,000 and eight 377,000, so ``BANKS`` is 6 and the
engine holds 1,536 rows in 54 SRAMs. The cell area is closer to the plan than
the count (about 6,100 um2 a bank placed, against 5,450), since most of the
extra cells are small. The bank is still well above its estimate, and no
function was cut to bring it down.

Data flow
---------

The table gives the rising edge of ``core_clk`` at which each stage's
register is loaded, counted from the edge at which the update is accepted.

=====  =========  =============================================================
Edge   Stage      Work
=====  =========  =============================================================
0      I0         ingress input register takes the transfer
1      I1         H3 hash gives bank and bucket; the update enters its stream queue
2      I2         distributor takes a credit; broadcast register
3      B0         bank input FIFO write
4      B1         issue: hazard, reservation and claim checks; SRAM address register
5      R          all nine SRAMs read
6      C          tag compare, forwarding select, parity check of the old words
7      A1         operand mux, exponent compare, alignment shift
8      A2         27-bit add, leading-zero count
9      A3         normalize, round to nearest even, result register
10     W          all nine SRAMs written, check bits updated
=====  =========  =============================================================

The write-back edge is 10 cycles after acceptance (limit 12). The
accumulate loop runs from the operand mux at the adder input through the A1,
A2 and A3 registers back to the mux, three cycles (limit 3).

Top: ingress, hash and distributor
----------------------------------

Each stream has an input register and a four-entry queue of hashed updates.
``inN_ready`` is a flop. It is high when the queue can take every update that
may arrive before the next decision, so a stream whose head leaves every cycle
takes an update every cycle.

The hash is a fixed H3 matrix over the 32-bit key ``k``. Output bit ``i`` is
the parity of ``k & M[i]``. Bits 0 to 15 form the bank selector ``h`` and bits
16 to 23 the bucket.

====  ================  ====  ================  ====  ================
i     M[i]              i     M[i]              i     M[i]
====  ================  ====  ================  ====  ================
0     ``0xF60D0366``    8     ``0x3A896338``    16    ``0x50336AF3``
1     ``0xC50F00F6``    9     ``0xA4271DE8``    17    ``0xF10117F0``
2     ``0xE1A99611``    10    ``0x0EA9BA7C``    18    ``0x4FAA210E``
3     ``0x5AD23E48``    11    ``0x09EA91FA``    19    ``0x55F81D0C``
4     ``0x1B565069``    12    ``0xDB65580A``    20    ``0x0ADD3E1E``
5     ``0x5044D9DC``    13    ``0x074DC9B3``    21    ``0x5FA939C0``
6     ``0xB61DF80D``    14    ``0x336CB23F``    22    ``0xF414C01F``
7     ``0xF019E077``    15    ``0xD6D65209``    23    ``0x1E2D229D``
====  ================  ====  ================  ====  ================

With ``n`` banks active, the update goes to the k-th active bank (counted from
bank 0), where ``k = (h * n) >> 16``. This spreads keys evenly over any
number of active banks, 6 and 7 included.

The distributor keeps a credit counter for each bank's input FIFO (twelve
credits). Each queued update carries an 8-bit stamp, the low bits of a cycle
counter when it was accepted. An update is older than another if it was
accepted in an earlier cycle, or in the same cycle on stream 0. A stream's
head is sent when:

* its bank has a credit, and
* no update for the same bank that is older than the head waits anywhere in
  the other stream's queue, head or behind it, unless that older update is the
  other head and is sent in the same cycle.

Two updates for one bank in one cycle take two credits. When both heads want
one bank and only one credit is left, the older goes. A head for another bank
goes on. Checking every queued entry, not only the heads, is needed because
an update behind a blocked head can be older than the other stream's head
(DR-12).

Both streams are broadcast from the west end to all banks on one shared bus
each (valid per bank, key, bucket, gradients), plus one order bit
``upd1_first`` that is set when the stream 1 update is older than the stream 0
update of the same cycle. A bank that takes both writes the older first
(DR-13).

The age limit keeps stamps from wrapping: while one stream holds an update
that it accepted 96 or more edges before, the other stream's ready is low.
All waiting updates are then within 128 cycles of each other, so the 8-bit
comparison is exact.

Top: egress
-----------

Each bank sends a one-cycle pulse on ``evt_avail`` for every row it has ready,
and a central round-robin arbiter at the east end counts rows per bank. It
grants one bank per cycle when the staging queue has a free entry, and
reserves that entry. The grant is registered at the arbiter, reaches the
bank's port register at the next edge, the bank drives the row from its output
register at the edge after, and the row enters the staging queue at the edge
after that. Every row thus arrives exactly three cycles after its grant,
whatever its column. Banks drive zeros when not granted, and the rows meet in
an OR chain along the spine with no register in it, so two rows can never
meet. The staging queue has six entries, enough to cover the three cycles at
one row per cycle.

The owner map (64 entries of 3 bits) gives the package as a row enters the
staging queue. The egress register takes the queue head while the link is out
of reset and the credit count, less the beat on the port in this cycle, is
above zero, and it keeps its row while a link reset closes the port. The
count and the ``eg_credit`` input register are held at ``EGRESS_CREDITS`` and
zero while the link reset lasts, and no other reset touches them. A beat
spends a credit exactly when the registered ``eg_valid`` is high, so a reset
that closes the port never leaves the count and the port disagreeing (DR-11).

Top: flush, registers and resets
--------------------------------

The flush sequencer closes ingress, waits until both stream queues and the
broadcast register are empty and every active bank reports that its pipeline
and FIFO are empty, raises ``ctl_flush`` in every active bank, and waits for
``ctl_flush_done`` from each. It then waits for the arbiter's counts, the
staging queue and the egress register to empty, reports done, and loads
``BANK_ACTIVE`` from ``BANK_ENABLE``. A bank lowers ``ctl_flush_done`` by the
second edge after the pulse, so the sequencer ignores it for three cycles.

The APB block lives in the ``apb_clk`` domain and holds ``ID`` and
``CONFIG``. Every other register lives in the core domain and is reached
through a four-phase request and acknowledge handshake: the APB side holds
address, data and direction stable, raises a request that is synchronized
into the core, and the core answers with an acknowledge and held read data.
The APB side also watches a synchronized copy of the core's reset; an access
that finds the core in reset, or that is in flight when the core enters it,
ends with ``apb_pslverr``. Error events from the banks are counted, logged and
flagged in the core domain. The interrupt line is the core-side level
synchronized into ``apb_clk``.

Each reset port feeds its own two-flop reset synchronizer (``ere_reset_sync``)
on its own clock. Both assertion and release are synchronized, so the
synchronizer's output is an ordinary register output in its domain. That
one signal resets the logic synchronously and gates the ports (``inN_ready``,
``eg_valid``, ``apb_pready``), so no port takes a transfer into logic that is
in reset, and no register sees a port change at an arbitrary time (second
review, case 1). In scan shift the synchronizer is bypassed by a multiplexer
on ``scan_en``. The six synchronizer flops are kept out of the scan chains.
The APB side learns that the core is in reset from the core synchronizer's
second flop, taken before the bypass, so that crossing starts at a
``core_clk`` register in both modes.

The core reset reaches each bank as ``rst_n`` through one register per bank
at the top and the bank's own pin register, so a bank leaves reset two cycles
after the top, and its initialization ends 257 cycles after ``rst_n`` rises.
The top ignores the banks' outputs while they are still in reset.

Bank partition
--------------

The bank takes updates in its input FIFO, reads the bucket, adds the
gradients into the old sums or evicts a colliding row, and writes the bucket
back five cycles after reading it.

Bank ports
~~~~~~~~~~

======================  ===  =====  ===================================================
Port                    Dir  Width  Function
======================  ===  =====  ===================================================
``core_clk``            in   1      core clock
``rst_n``               in   1      synchronous reset, active low, from the top
``upd0_valid``          in   1      stream 0 update for this bank
``upd0_key``            in   32     key
``upd0_bucket``         in   8      bucket
``upd0_grad``           in   128    gradients
``upd1_*``              in          same for stream 1
``upd1_first``          in   1      the stream 1 update is older than the stream 0 one
``upd_credit``          out  1      one FIFO entry freed
``evt_avail``           out  1      one more row is ready
``evt_grant``           in   1      send the oldest row
``evt_key``             out  32     row key, zero unless granted two edges before
``evt_sum``             out  256    row sums, zero unless granted two edges before
``ctl_enable``          in   1      bank active; low stops the bank's clock
``ctl_flush``           in   1      one-cycle pulse: sweep every bucket
``ctl_idle``            out  1      FIFO, pipeline and recovery empty, loaded with the
                                    state after its edge, so a FIFO write at that edge
                                    keeps it low
``ctl_init_done``       out  1      initialization finished since reset
``ctl_flush_done``      out  1      sweep finished and eviction buffer empty; falls by the
                                    second edge after ``ctl_flush``, reset value 0
``ctl_inject_arm``      in   1      one-cycle pulse: arm an injection
``ctl_inject_select``   in   1      level: the last ``INJECT`` write with ``ARM`` set named this
                                    bank. A pending injection is dropped while it is low
``ctl_inject_sram``     in   4      SRAM, 0 key, 1 to 8 lanes
``ctl_inject_bit``      in   6      bit to invert, 0 to 33
``ctl_inject_done``     out  1      one-cycle pulse: the armed injection was written
``ctl_err_valid``       out  1      one-cycle pulse: one error event
``ctl_err_lost``        out  1      the event is a lost row, else a corrected word
``ctl_err_sram``        out  4      SRAM of the event
``ctl_err_bucket``      out  8      bucket of the event
``scan_en``             in   1      scan shift enable
``scan_in``             in   4      chain inputs
``scan_out``            out  4      chain outputs, tied low in the RTL until stitched
======================  ===  =====  ===================================================

Every input is registered in the bank within a few microns of its pin and
every output comes from a register, so the top has most of the cycle for the
spine wires. The update buses are taken directly by the input FIFO, which is
laid along the pin edge.

Input FIFO and credits
~~~~~~~~~~~~~~~~~~~~~~

The input FIFO has twelve entries and two write ports. It holds key, bucket and
gradients. When both streams write in one cycle, ``upd1_first`` picks which
is written first. An entry is freed, and ``upd_credit`` pulses, when its
update leaves stage C with no parity error; a squash only replays that update
and younger ones, so the entry is never needed again. The top registers the
returning pulse at the west end before counting it, because it crosses the
whole spine, so the credit loop is seven cycles: taken at edge 2, reusable at
edge 9 when the update issues at once.

The depth was set from the ingress rate at six banks, where each bank carries
a third of an update a cycle against its capacity of a half. A cycle model of
the distributor and the credit loop gives 1.989 to 1.992 updates a cycle at
ingress with eight entries, 1.997 to 1.999 with ten and 1.9995 to 2.000 with
twelve (seven-cycle loop, random keys). With eight entries the top-level
bench measured 1.9853, under the 1.99 goal.

Issue
~~~~~

Every operation (update, sweep, initialization write, recovery read or write)
uses SRAM slots. An update or sweep issued at edge t reads at edge t+1 and
writes at edge t+6. A reservation shift register marks the future slots, and
an operation issues only when its slots are free, so the bank takes one update
per two cycles on average. Issue also requires:

* no update or sweep to the same bucket issued one or two cycles before
  (a second operation on a bucket may issue three or more cycles after the
  first),
* a free eviction claim (below).

The operand of the adder is chosen at stage C from the youngest operation in
flight on the same bucket:

=============================  ==========================================
Youngest same-bucket op        Old row comes from
=============================  ==========================================
issued 3 cycles before         its A3 result register
issued 4 cycles before         its write-stage copy
issued 6 or more before, none  the SRAM read
=============================  ==========================================

An issue five cycles after is impossible because that cycle is the write.
The select is computed when the operation issues and carried as a register,
so only a select flop reaches the mux. Key and valid are forwarded with the
sums, so a repeat hit sees the row as the update ahead of it left it. A
forwarded word is not parity-checked; its SRAM copy is about to be replaced.

Tag check and eviction
~~~~~~~~~~~~~~~~~~~~~~

At stage C an update compares its key with the old key:

* hit (valid and equal): each lane adds the gradient to the old sum,
* miss into an empty bucket: each lane adds the gradient to +0,
* miss into a valid row: the old key and eight sums go to the eviction buffer
  at A1, and each lane adds the gradient to +0.

The written key word is the update's key with valid set. The eviction buffer
has six entries. An operation issues only when the entries in use plus the
operations in flight that may still evict are fewer than six. An outcome that
does not evict releases its claim at stage C. One that evicts holds it until
the row leaves on its grant, about eight cycles with an idle arbiter, so four
entries carry a bank whose every update evicts; six ride out contention.

The bank pulses ``evt_avail`` once for each row that enters the buffer. On
``evt_grant`` (registered at the pin) it loads its output register with the
oldest row at the next edge and frees the entry. The output register holds
zeros otherwise.

Initialization and sweep
~~~~~~~~~~~~~~~~~~~~~~~~

After reset the bank writes all nine words of every bucket to zero (empty, good
parity), one bucket per cycle, clears its check bits and raises
``ctl_init_done``. A sweep operation reads a bucket like an update, sends a
valid row to the eviction buffer and writes the key word to zero; the lane
words are not written. The sweep issues buckets 0 to 255 in order, one per
two cycles. The sweep counter advances only when a sweep read has passed
stage C with no parity error; after a recovery the sweep restarts at the
failing bucket, so every row is drained with corrected data before
``ctl_flush_done`` (DR-14).

The sweep writes the key word of every bucket, empty ones included, so an
armed key-SRAM injection is used by the first sweep step. Updates wait while a
sweep runs or is still in flight, because a sweep does not write the lane
words that a forwarded update would read, and a ``ctl_flush`` that arrives
during a sweep is ignored. ``ctl_flush_done`` is a level: the last sweep has
finished and the pipeline, eviction buffer and output register are empty.

Arithmetic lanes
~~~~~~~~~~~~~~~~

Eight lanes each add a widened BF16 gradient to an FP32 sum, as given under
Arithmetic in *Interface of the reduce engine*. A1 selects the operand, flushes
subnormals, compares exponents and shifts the smaller operand right into a
27-bit field (24 bits with guard, round and sticky). A2 adds or subtracts the
magnitudes and counts leading zeros. A3 normalizes, rounds to nearest even,
and handles zero, infinity and NaN. The A3 register and a write-stage copy
feed the operand mux.

Word protection
---------------

Protection follows the parity-sharing scheme of *Reducing the Cost of Single
Error Correction With Parity Sharing* (Section III): an extended Hamming code
per word, of which only the parity bit is stored, with the Hamming check bits
of each block shared.

=========  ==================  ==========================================
Word       Data bits d         Layout of the 34 stored bits
=========  ==================  ==========================================
key        33: key, valid      key in 31:0, valid in 32, parity in 33
lane       32: FP32 sum        sum in 31:0, parity in 32, bit 33 zero
=========  ==================  ==========================================

The parity is the XOR of the data bits, so an all-zero word is good. Data bit
j sits at Hamming position ``pos(j)``, the j-th integer from 3 upwards that is
not a power of two (3, 5, 6, 7, 9, ..., 39). Check bit i (0 to 5) is the XOR
of the data bits whose position has bit i set. For every SRAM, each block of
32 buckets (bucket bits 7:5) has six check bits in flops: the XOR of the check
bits of its 32 words, 432 flops a bank. A write changes them by ``H(old) ^
H(new)``. The old word's check bits come from the row chosen by the
forwarding select (SRAM read, A3 register or write-stage copy), before a miss
replaces the adder operand by +0, so a forwarded row uses the word that is
really replaced, never the stale SRAM word.
A correction write leaves them unchanged, because they already describe the
corrected word.

Recovery
~~~~~~~~

Stage C checks the parity of every word that an update or sweep reads from
the SRAM and does not take from forwarding, the lane words of an empty row
included, because every replaced word feeds the check-bit update. A parity
error squashes the operation and every younger one that has issued: they do not
write, their claims are released and the FIFO read pointer goes back to the
first squashed update. Older operations finish their writes. The recovery
sequencer then reads the 32 buckets of the block in all nine SRAMs and, for
each SRAM, XORs the check bits of all 32 words, the bad one included, and
counts the words with bad parity.

* One bad word in an SRAM: the syndrome is the stored check bits XOR the
  check bits of all 32 words read. Zero means the parity bit itself flipped;
  a data position names the bit to invert. The corrected word is written
  back, and a corrected event is reported. A syndrome that names no data
  position is treated like two bad words.
* Two or more bad words in an SRAM: every row that holds one is written
  empty (all nine words zero), a lost event is reported for each, and the
  block is read again to rebuild its check bits from what it now holds.

Corrections are written before lost rows are cleared, so a corrected key
word can never make a lost row valid again.

The recovery first reads all 32 rows, then writes each correction (four
cycles each), and only if an SRAM lost rows makes a second pass that empties
those rows and accumulates the rebuilt check bits. An injection is not applied
to a correction write in a block that will be rebuilt, since the rebuild
would absorb the flipped bit. A lost event names the lowest SRAM with a bad
word in that row, and a lane syndrome that names position 39 (the lane's
absent 33rd data bit) counts as naming no data position.

The squashed updates then issue again from the FIFO, which still holds them,
and an interrupted sweep restarts at its failing bucket.

Error injection (bank, SRAM, bit, armed through ``INJECT``) inverts one bit of
the next word written to that SRAM, after its parity and check bits are
computed, so the bench can test both correction and loss.

Clocks, resets and test
-----------------------

=============  =========  =========================================
Clock          Period     Modes
=============  =========  =========================================
``core_clk``   1.25 ns    ``func``; 10 ns scan clock in ``shift``
``apb_clk``    10 ns      ``func``; 10 ns scan clock in ``shift``
=============  =========  =========================================

The two clocks are asynchronous to each other. Every crossing goes through
a wrapper: ``ere_sync`` (two flops) for a level, the APB handshake for register
data, and ``ere_reset_sync`` for each reset. The SRAMs sit behind
``ere_sram_256x34`` and the clock gates behind ``ere_clock_gate``
(``ICGx1``, test enable on ``scan_en``).

ASAP7 scan flops have no asynchronous reset, so all logic is reset
synchronously. Full scan uses mux-D flops (``SDFHx*``, which have only QN, so
the chains invert). Each bank has four chains. The top has four: chains 0 to 2
in the core domain and chain 3 in the APB domain, so no chain crosses a clock
domain and no lockup latch is needed. No chain ends on a synchronizer's first
stage. Pipeline stages, FIFO and queue entries, check-bit blocks and register
groups with an enable get clock gates from synthesis, and an inactive bank is
gated whole at its clock root.

Floorplan
---------

Data flows west to east. The top is a rectangle of about 1.6:1 with the six
banks in two rows of three and a horizontal spine between the rows that
holds all of the top's logic: ingress, hash and distributor at the west end,
the bus repeaters and the OR chain under each bank column, and owner map,
arbiter, staging queue and egress at the east end. APB and control logic sit
near the centre, where the south pins come up a channel. South-row banks are
placed R0 with their pins on the north edge; north-row banks are mirrored
(MX) so that their pins face the spine. Channels between neighbouring banks
are 11.52 um (at most 12 um).

A 25 x 25 um keep-out for the die's process and thermal monitor lies on the
horizontal midline, centred 40% of the width from the west edge, inside the
spine under the second bank column. It has a placement blockage and routing
blockages on M1 to M7; the M8 and M9 straps pass over it. About 670 signals
pass it (two 168-bit update buses and their order bit, the 288-bit eviction
bus, and per-bank valids, grants, row pulses and credits). Bands of about
16.6 um above and below it on M4 and M6 carry them, so the spine is 58.3 um.

The bank's nine SRAMs (8.93 x 42 um) stand in a row along the edge away from
the pins, in facing pairs (one mirrored with pins east beside one R0 with pins
west) that share a pin channel, with the key SRAM in the middle. The input
FIFO and eviction buffer lie along the pin edge and the lanes above their
SRAMs. The bank's area comes from its synthesized cells (6,158 um2), scan
(531 um2) and 12% for the clock tree and repair, 7,491 um2 in all, which at 54%
needs 13,870 um2 beside 3,376 um2 of SRAM. The SRAM row alone needs about
107 um of width, but at that width three columns of banks would give the top
a ratio of only 1.3. The bank is therefore widened on a 1.728 um grid until
the top reaches 1.6:1, which gives a bank of 150.3 x 116.6 um and a top of
475.2 x 291.6 um (3 x 150.3 + 2 x 11.52, and 2 x 116.6 + 58.3), a ratio of
1.63. Utilization is the standard-cell area, taps included and fill
excluded, over the core area less the SRAMs, on the final database. The
derivation and the pin and grid plans are in *Floorplan*.

Top pins: ingress on the west edge within the spine's height, egress on the
east edge within it, APB, scan, clocks and resets on the south edge. The bank
routes on M1 to M6, with M5 and M6 straps, M5 straps across the SRAMs' M4
supply pins and supply pins on M6. The top routes signals to M7 and builds its
grid on M8 and M9, with via stacks to the banks' M6 pins and M7 straps over
the banks, where the top has almost no M7 wiring. The static drop
limit of 3% a rail is shared as 1% in the bank and 2% at the top, since their
drops add. The top is fed at bump sites, each rail every 50 um, and each SRAM
counts 1.2 mW.

Timing budgets
--------------

============================  ======  ==========  ==========  ================
Interface                     Mode    Input       Output      Driver, load
============================  ======  ==========  ==========  ================
``in0_*``, ``in1_*``          func    0 to 0.5    0 to 0.5    BUFx4, 4 fF
``eg_*``                      func    0 to 0.625  0 to 0.625  BUFx4, 4 fF
``apb_*``                     func    0 to 4      0 to 4      BUFx4, 4 fF
every port                    shift   0 to 4      0 to 4      BUFx4, 4 fF
============================  ======  ==========  ==========  ================

Delays are in ns from the mean clock arrival at the port registers.
Uncertainty is 35 ps for setup and 10 ps for hold on every clock, and OCV is
5% early and late. No minimum port delay is given, so none is assumed. In
``shift`` every port takes the APB budget, because the scan ports share its
edge and speed. In ``func`` the scan ports carry no transfer: ``scan_en`` and
``scan_in`` are held by case analysis, as the die's test controller holds
them, and ``scan_out`` is not observed. Every crossing between
``core_clk`` and ``apb_clk`` has ``set_max_delay -ignore_clock_latency`` of at
most 1.25 ns with ``set_false_path -hold``, and each asynchronous reset port
the same into its synchronizer.

Cell list
---------

The foundry's qualification approves a reduced cell list. A script run at
build time reads the installed RVT, LVT and SLVT Liberty files and removes:

* every cell whose drive is fractional below x1 (names with ``xp``),
* every NAND and NOR with four or more inputs,
* every AOI and OAI with a three-input term.

The result binds synthesis, clock tree, buffering, hold repair and tie cells
through the flow's don't-use list. The stock adder map would still place
``HAxp5``, which the don't-use list does not reach, so synthesis runs with an
empty ``ADDER_MAP_FILE`` and ABC maps the adders. Tap, fill and decap cells
carry no drive and are outside the rule; the script lists them apart. SLVT
goes only to paths that need it and stays at or below 35% of instances at
each level.

Verification
------------

The reference model (``model/``) is bit-exact for the arithmetic and
transaction-level for the order of additions and evictions. The
self-checking testbench drives the top and checks every egress row against
the same rules. The bank is tested where it stands. Every simulation uses the
project's own model of ``fakeram7_256x34``, which overwrites on a write,
returns the old word during a write and gives X when ``ce_in`` is low.

Two Murphi models check the bank pipeline cycle by cycle and the egress
credit, link reset and flush messages (``make model``).
