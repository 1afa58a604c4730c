Input FIFO depth at six banks
=============================

With ``BANKS`` = 6 each bank carries a third of an update a cycle, against a
capacity of a half (one SRAM port, a read and a write per update). The
top-level bench's run with six active banks (commit ``e7251df``, eight FIFO
entries, six-cycle credit loop) failed:

::

   BENCH FAIL: ingress_updates_per_cycle with six banks is 1.9853, below 1.990 (core cycle 4435)

Over ten seeds the rate ranged from 1.975 to 1.997, half of them below 1.99.
Every lost cycle was a stream head waiting for a credit while its bank was
limited by SRAM slots, not by eviction claims. A cycle model of the ingress
queues, the order rule and the credit loop (random keys, one issue per two
cycles per bank) gave:

=======  ===================  ===================
Credits  Six-cycle loop       Seven-cycle loop
=======  ===================  ===================
8        1.989 to 1.992       not run
10       1.998 to 1.999       1.997 to 1.999
12       1.9997 to 2.000      1.9995 to 2.000
=======  ===================  ===================

The FIFO went to twelve entries (commit ``1cf50ac``). Placed top timing then
showed the returning credit at -752 ps, because the pulse from the farthest
bank crossed the spine straight into the distributor's decision, so the
credit is now registered at the west end and the loop is seven cycles
(commit ``7b36700``). The bench's six-bank run then measured 2.0000 (commit
``314d2ea``). The FIFO grew from 7,474 to 11,367 cells.
