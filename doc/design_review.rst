Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and had only the requirements and the plan. They worked concrete cases
through it and reported the faults they could show. A second reading of the
plan added DR-11 to DR-14, and verification after RTL freeze added DR-15 and
DR-16, which changed the interface and not the RTL. Each row gives the failing case, its severity, the
fix, and the test or run that covers it. A row is open until its test or run
exists and passes; the status column says which runs have been seen to pass,
and in which commit. The bench runs that rows name at 314d2ea passed again
in both sign-off runs of the build at f1e0970.

.. list-table::
   :header-rows: 1
   :widths: 6 6 30 26 22 10

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - DR-1
     - high
     - Grants went west and rows east through one register per column, so a
       row arrived 4 to 10 cycles after its grant. A column-0 bank granted at
       t and a column-1 bank granted at t+2 met on the OR-merged bus and both
       rows were corrupted.
     - Grant and row each cross the spine in one cycle with no column
       register, so every row arrives exactly three cycles after its grant.
       The six-entry staging queue reserves an entry per grant.
     - Bench run ``flush``: every bank full, flushed at once, every row checked
       against the model.
     - passes, ``signoff --only bench`` at 314d2ea
   * - DR-2
     - high
     - The input FIFO freed an entry only at write-back, a ten-cycle credit
       loop, so four entries carried a bank at 0.40 updates per cycle and the
       engine at 1.54 per cycle at ingress.
     - An entry is freed when its update leaves stage C cleanly (six-cycle
       loop), and the FIFO has eight entries.
     - Bench runs ``bank_rate`` (``bank_updates_per_cycle``), ``workload``
       (``ingress_updates_per_cycle``) and ``six_banks``. ``BANKS`` is 6, so
       the chosen value and the smallest one are the same run.
     - passes, ``signoff --only bench`` at 314d2ea
   * - DR-3
     - high
     - A hot row at one update per three cycles read the SRAM before the last
       write landed, and the check bits were updated from that stale word.
       They drifted, and a later single-bit upset elsewhere in the block was
       miscorrected.
     - The old word's check bits come from the operand mux output, so a
       forwarded row uses the word that is really replaced. A correction
       write leaves the check bits unchanged.
     - Bench run ``hot_row``: hot-row traffic, then an error injected into
       another word of the same block, corrected exactly. The bank pipeline
       model checks the check bits in every state.
     - passes, ``signoff --only bench`` at 314d2ea
   * - DR-4
     - high
     - Eviction entries were claimed from issue until the grant returned, and
       a miss into an empty bucket never released its claim, so a bank
       stopped at its third update after reset.
     - Every outcome that does not evict releases its claim at stage C, and
       the buffer has six entries.
     - Bench run ``evict``: one bank, every update evicts, at one update per
       two cycles, starting with the first updates after reset.
     - passes, ``signoff --only bench`` at 314d2ea
   * - DR-5
     - high
     - With "stream 0 first", a hot key on both streams with its bank out of
       credits let a later stream-0 update overtake an earlier stream-1
       update, so (1.0 + 2^-24) - 1.0 gave 0 instead of 2^-24. Stream 1
       could also starve.
     - Each queued update carries an accept stamp, the older update for a
       bank goes first, and the age limit stops a stream that runs ahead.
     - Bench run ``order``: one key on both streams under back-pressure,
       bit-exact against the model, with a bound on each stream's wait.
     - passes, ``signoff --only bench`` at 314d2ea
   * - DR-6
     - high
     - A core reset alone returned the egress credits to 16 while the
       adapter still held rows, so up to 25 rows could be in flight against
       16 adapter entries.
     - The credit count and the ``eg_credit`` register are reset only by the
       link reset ``eg_rst_n``.
     - Bench run ``reset_flush``: core reset in the middle of a flush with
       credits outstanding; the adapter model fails on overflow. The egress
       link model checks the credits across resets.
     - passes, ``signoff --only bench`` at 314d2ea
   * - DR-7
     - high
     - With purely synchronous resets, ``inN_ready`` and ``eg_valid`` stayed
       high for up to three edges after ``core_rst_n`` fell, and an APB write
       in the first cycle after ``apb_rst_n`` rose completed into registers
       still in reset.
     - Each reset port has its own synchronizer, whose output both resets
       the logic and gates the ports of its domain (revised by DR-11).
     - Bench run ``resets``: each reset alone between clock edges in
       mid-traffic, and an access in the first cycle after it ends.
     - passes, ``signoff --only bench`` at 314d2ea
   * - DR-8
     - high
     - The installed ``fakeram7_256x34`` model ORs each write into the old
       word, so initialization left an unknown array unknown, a flush could
       not clear a valid bit, and a second flush resent rows.
     - The project's own SRAM model overwrites, returns the old word during a
       write and gives X when ``ce_in`` is low, and every simulation uses it.
     - Bench run ``flush`` (a second flush sends nothing) and the four-state
       Icarus run after reset (``tests/xprop``).
     - passes: ``flush`` at 314d2ea, ``tests/xprop`` at 314d2ea
   * - DR-9
     - high
     - The core-domain scan ports under the 4 ns APB budget in ``func`` had
       about -3 ns of slack on the 1.25 ns clock.
     - Scan ports take the 4 ns budget in ``shift`` only. In ``func``
       ``scan_en`` and ``scan_in`` are held by case analysis and
       ``scan_out`` is not observed, with written reasons.
     - ``signoff run --early`` at both levels in CI, and the full timing run
       in both modes.
     - ``--early`` passes on the placed bank and the synthesized top
       (``make ci`` at 6503b08); setup and hold pass in both modes at SS,
       TT and FF in both sign-off runs of the build at f1e0970 (run record
       *APB input hold after the ECO reroute*)
   * - DR-10
     - high
     - The stock adder map places ``HAxp5`` (fractional drive) for every
       incrementer, and the don't-use list does not reach it.
     - Synthesis runs with an empty ``ADDER_MAP_FILE``, and the approved-list
       check runs on both synthesized netlists in CI.
     - Approved-list check in CI, seen to fail on a netlist that holds
       ``HAxp5``.
     - passes, ``make test-cells`` and ``make check-cells`` at c49cfb5
   * - DR-11
     - high
     - A reset synchronizer that asserts asynchronously pulls ``eg_valid``
       low at an arbitrary time while the link-owned credit counter keeps
       running. With 8 credits and a beat in progress, some counter bits take
       the decrement and others do not, giving 15 or 0. The link reset
       disturbs the staging-queue pointers the same way.
     - Each reset is synchronized on assertion as well as release. That one
       signal resets the logic and gates the ports, and a credit is spent
       exactly when the registered ``eg_valid`` is high.
     - Bench runs ``reset_flush`` and ``resets``; the egress link model.
     - passes, ``signoff --only bench`` at 314d2ea; ``make model``
   * - DR-12
     - high
     - Comparing only the stream heads breaks the order of additions. Row K
       holds 1.0; stream 0 accepts A for a bank without credit, then B =
       +2^24 for K behind it; stream 1 then accepts C = -2^24 for K. The
       heads A and C want different banks, so C goes first and the row ends
       at 1.0 instead of 0.0.
     - A head waits while any older update for the same bank is queued in
       the other stream, behind its head as well.
     - Bench run ``order`` with this sequence, bit-exact against the model.
     - passes, ``signoff --only bench`` at 314d2ea
   * - DR-13
     - high
     - The bank cannot tell which of two updates arriving in one cycle is
       older. Stream 1 accepts X for row K behind a blocked head, stream 0
       later accepts Y for K, and both reach the bank together. A FIFO that
       writes stream 0 first adds Y before X.
     - The broadcast carries ``upd1_first``, and the bank FIFO writes the
       older update first.
     - Bench run ``order`` with this sequence, bit-exact against the model.
     - passes, ``signoff --only bench`` at 314d2ea
   * - DR-14
     - high
     - A parity error found by the flush sweep had no replay: the sweep went
       on past the failing bucket and the bucket after it, so two valid rows
       stayed behind a completed flush.
     - The sweep counter advances only when a sweep read passes stage C
       cleanly, and after a recovery the sweep restarts at the failing
       bucket.
     - Bench run ``errors``: an error in a row that a flush drains; the row
       leaves corrected and every row is drained. The bank pipeline model.
     - passes, ``signoff --only bench`` at 314d2ea; ``make model``
   * - DR-15
     - medium
     - A two-cycle core reset whose first edge misses the fall gives the core
       one reset edge, and the banks, reset two edges later, show stale
       outputs for a cycle. A core reset shorter than two ``apb_clk`` cycles
       can also replace a core-side answer while the APB side takes it,
       since that data crosses without its own synchronizer.
     - The interface asks for ``core_rst_n`` low for at least 18
       ``core_clk`` cycles and for ``apb_rst_n`` and ``eg_rst_n`` for two
       cycles of their clocks, each allowing for a lost first edge. The
       adapter takes every beat, also at the first three edges after it
       asserts ``eg_rst_n``, and from then on returns credits only for beats
       that come after the link reset has ended.
     - Bench run ``resets``: each reset at its minimum and one edge shorter,
       in mid-traffic, with an access in the first cycle after it. The APB
       capture window is an analysis, since simulation has no metastability.
     - passes, run ``resets`` in both sign-off runs of the build at f1e0970
   * - DR-16
     - low
     - The interface said a word that fails parity alone in its block is
       corrected, but when its block is lost, the second pass empties every
       row that fails parity, including a word upset during the recovery.
     - The interface states how an upset during a recovery is judged, by
       when the recovery reads it.
     - The bank unit bench: upsets written into the SRAM model during the
       recovery scan and during the second pass, before and after the pass
       reads them.
     - passes, ``make test-bank`` in ``make ci`` at 6503b08
